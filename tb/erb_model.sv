// ============================================================================
// erb_model.sv : transaction model of the reassembly buffer
// ============================================================================
package erb_model_pkg;

  localparam int CONTEXTS     = 256;
  localparam int LINKS        = 4;
  localparam int CELL_WORDS   = 18;

  // Reset values of the core registers
  localparam int unsigned TIMEOUT_RESET   = 16'h0100;
  localparam int unsigned MAX_CELLS_RESET = 192;
  localparam int unsigned LIMIT_RESET     = 8;

  // Register offsets
  localparam bit [11:0] REG_ID             = 12'h000;
  localparam bit [11:0] REG_CREDIT_LIMIT   = 12'h010;
  localparam bit [11:0] REG_TIMEOUT        = 12'h020;
  localparam bit [11:0] REG_MAX_CELLS      = 12'h024;
  localparam bit [11:0] REG_FREE_CELLS     = 12'h030;
  localparam bit [11:0] REG_CQ_FREE        = 12'h034;
  localparam bit [11:0] REG_CRC_ERRORS     = 12'h040;
  localparam bit [11:0] REG_NO_CREDIT      = 12'h050;
  localparam bit [11:0] REG_CELLS_IN       = 12'h060;
  localparam bit [11:0] REG_CLOSED_DROPS   = 12'h064;
  localparam bit [11:0] REG_ERRORS         = 12'h068;
  localparam bit [11:0] REG_TIMEOUTS       = 12'h06C;
  localparam bit [11:0] REG_PKTS_OUT       = 12'h070;
  localparam bit [11:0] REG_PKTS_DISCARDED = 12'h074;
  localparam bit [31:0] ID_VALUE           = 32'h4552_4201;

  // The scanner can fire up to two stamp units late, and then waits for its
  // turn and for room in the class ring, so a timeout is taken as certain
  // only this many unstalled cycles after that.
  localparam longint TIMEOUT_MARGIN = 2048;

  // ==========================================================================
  // Counters
  // ==========================================================================
  typedef enum int {
    CNT_CRC_ERRORS0, CNT_CRC_ERRORS1, CNT_CRC_ERRORS2, CNT_CRC_ERRORS3,
    CNT_NO_CREDIT0,  CNT_NO_CREDIT1,  CNT_NO_CREDIT2,  CNT_NO_CREDIT3,
    CNT_CELLS_IN, CNT_CLOSED_DROPS, CNT_ERRORS, CNT_TIMEOUTS,
    CNT_PKTS_OUT, CNT_PKTS_DISCARDED,
    CNT_TOTAL
  } counter_e;

  function automatic bit [11:0] counter_address(counter_e counter);
    case (counter)
      CNT_CRC_ERRORS0, CNT_CRC_ERRORS1, CNT_CRC_ERRORS2, CNT_CRC_ERRORS3:
        return REG_CRC_ERRORS + 12'(4 * (int'(counter) - int'(CNT_CRC_ERRORS0)));
      CNT_NO_CREDIT0, CNT_NO_CREDIT1, CNT_NO_CREDIT2, CNT_NO_CREDIT3:
        return REG_NO_CREDIT + 12'(4 * (int'(counter) - int'(CNT_NO_CREDIT0)));
      CNT_CELLS_IN:       return REG_CELLS_IN;
      CNT_CLOSED_DROPS:   return REG_CLOSED_DROPS;
      CNT_ERRORS:         return REG_ERRORS;
      CNT_TIMEOUTS:       return REG_TIMEOUTS;
      CNT_PKTS_OUT:       return REG_PKTS_OUT;
      default:            return REG_PKTS_DISCARDED;
    endcase
  endfunction

  function automatic string counter_name(counter_e counter);
    case (counter)
      CNT_CRC_ERRORS0:    return "CRC_ERRORS0";
      CNT_CRC_ERRORS1:    return "CRC_ERRORS1";
      CNT_CRC_ERRORS2:    return "CRC_ERRORS2";
      CNT_CRC_ERRORS3:    return "CRC_ERRORS3";
      CNT_NO_CREDIT0:     return "NO_CREDIT0";
      CNT_NO_CREDIT1:     return "NO_CREDIT1";
      CNT_NO_CREDIT2:     return "NO_CREDIT2";
      CNT_NO_CREDIT3:     return "NO_CREDIT3";
      CNT_CELLS_IN:       return "CELLS_IN";
      CNT_CLOSED_DROPS:   return "CLOSED_DROPS";
      CNT_ERRORS:         return "ERRORS";
      CNT_TIMEOUTS:       return "TIMEOUTS";
      CNT_PKTS_OUT:       return "PKTS_OUT";
      default:            return "PKTS_DISCARDED";
    endcase
  endfunction

  // ==========================================================================
  // CRC-32
  // ==========================================================================
  function automatic bit [31:0] crc32_update(bit [31:0] crc, bit [7:0] data);
    crc = crc ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return crc;
  endfunction

  // Words are taken low byte first.
  function automatic bit [31:0] crc32_words(bit [31:0] words[17]);
    bit [31:0] crc = 32'hFFFF_FFFF;
    for (int word = 0; word < 17; word++) begin
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        crc = crc32_update(crc, words[word][8*byte_index +: 8]);
      end
    end
    return ~crc;
  endfunction

  function automatic bit [31:0] crc32_text(string text);
    bit [31:0] crc = 32'hFFFF_FFFF;
    for (int index = 0; index < text.len(); index++) begin
      crc = crc32_update(crc, text[index]);
    end
    return ~crc;
  endfunction

  // ==========================================================================
  // Pseudo-random source
  // ==========================================================================
  // xorshift64*, so that a run repeats exactly whatever the simulator seeds
  class erb_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
    endfunction

    function bit [31:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // ==========================================================================
  // Packet as the egress must deliver it
  // ==========================================================================
  class erb_packet;
    int          id;
    bit [7:0]    context_index;
    int          cells;
    bit [7:0]    data[$];
    longint      e0_cycle;
    int          backlog_at_e0;
    bit          optional;
    bit          marked;

    function new(int id, bit [7:0] context_index);
      this.id            = id;
      this.context_index = context_index;
      this.cells         = 0;
      this.e0_cycle      = 0;
      this.backlog_at_e0 = 0;
      this.optional      = 0;
      this.marked        = 0;
    endfunction

    function bit one_beat();
      return cells == 1 && data.size() <= 16;
    endfunction
  endclass

  // ==========================================================================
  // Cell on a fabric link
  // ==========================================================================
  class erb_cell;
    int          link;
    bit [5:0]    source;
    bit [1:0]    traffic_class;
    bit          sop;
    bit          eop;
    bit [5:0]    bytes_m1;
    bit [7:0]    seq;
    bit [7:0]    reserved;
    bit [31:0]   payload[16];

    // Faults
    bit          corrupt;
    int          cut_after;
    bit          without_credit;
    bit          races_timeout;
    bit          stray;
    longint      not_before;
    int          header_pause;

    // The packet that a clean delivery of this cell's packet gives
    erb_packet   intended;

    // Filled in by the link driver
    bit          granted;
    longint      header_cycle;

    function new();
      corrupt        = 0;
      cut_after      = 0;
      without_credit = 0;
      races_timeout  = 0;
      stray          = 0;
      not_before     = 0;
      header_pause   = 0;
      reserved       = 0;
      granted        = 0;
      header_cycle   = 0;
      intended       = null;
    endfunction

    function bit [7:0] context_index();
      return {traffic_class, source};
    endfunction

    function erb_cell copy();
      erb_cell twin = new();
      twin.link          = link;
      twin.source        = source;
      twin.traffic_class = traffic_class;
      twin.sop           = sop;
      twin.eop           = eop;
      twin.bytes_m1      = bytes_m1;
      twin.seq           = seq;
      twin.reserved      = reserved;
      twin.payload       = payload;
      twin.intended      = intended;
      return twin;
    endfunction

    function bit [31:0] header();
      return {source, traffic_class, sop, eop, bytes_m1, seq, reserved};
    endfunction

    function bit [31:0] crc();
      bit [31:0] words[17];
      words[0] = header();
      for (int word = 0; word < 16; word++) words[word + 1] = payload[word];
      return crc32_words(words) ^ (corrupt ? 32'h0000_0100 : 32'h0);
    endfunction

    function bit [31:0] word(int index);
      if (index == 0) return header();
      if (index <= 16) return payload[index - 1];
      return crc();
    endfunction
  endclass

  class erb_cell_fifo;
    erb_cell items[$];
  endclass

  // ==========================================================================
  // Buffer model
  // ==========================================================================
  class erb_model;

    // Core registers
    int unsigned timeout_units;
    int unsigned max_cells;

    // Context table
    bit          open[CONTEXTS];
    bit          error[CONTEXTS];
    bit [7:0]    exp_seq[CONTEXTS];
    int          cells[CONTEXTS];
    longint      stamp[CONTEXTS];
    bit          loose[CONTEXTS];
    bit          doomed[CONTEXTS];
    erb_packet   building[CONTEXTS];

    // Packets still to leave, per context in order
    erb_packet   expected[CONTEXTS][$];
    int          required_pending;

    // Counter bounds
    longint      count_low[CNT_TOTAL];
    longint      count_high[CNT_TOTAL];

    int          next_id;

    function new();
      next_id = 1;
      core_reset();
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    // A core reset empties the buffer, closes every context and clears the
    // counters and core registers.
    function void core_reset();
      timeout_units = TIMEOUT_RESET;
      max_cells     = MAX_CELLS_RESET;
      for (int index = 0; index < CONTEXTS; index++) begin
        open[index]     = 0;
        error[index]    = 0;
        exp_seq[index]  = 0;
        cells[index]    = 0;
        stamp[index]    = 0;
        loose[index]    = 0;
        doomed[index]   = 0;
        building[index] = null;
        expected[index].delete();
      end
      required_pending = 0;
      for (int counter = 0; counter < int'(CNT_TOTAL); counter++) begin
        count_low[counter]  = 0;
        count_high[counter] = 0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Counter bounds
    // ------------------------------------------------------------------------
    function void count(counter_e counter, int low = 1, int high = 1);
      count_low[counter]  += low;
      count_high[counter] += high;
    endfunction

    function bit counter_fits(counter_e counter, bit [31:0] value);
      // Counters wrap at 32 bits
      return longint'(value) >= (count_low[counter] & 64'hFFFF_FFFF)
          && longint'(value) <= count_high[counter];
    endfunction

    // ------------------------------------------------------------------------
    // Timeouts
    // ------------------------------------------------------------------------
    function longint sure_timeout();
      return longint'(timeout_units + 2) * 256 + TIMEOUT_MARGIN;
    endfunction

    function longint earliest_timeout();
      return longint'(timeout_units) * 256 - 272;
    endfunction

    // A context whose outcome the model still knows, and which no pending
    // timeout can overtake.
    function bit settled(bit [7:0] context_index, longint now);
      if (loose[context_index] || doomed[context_index]) return 0;
      if (!open[context_index] || timeout_units == 0) return 1;
      return now - stamp[context_index] < earliest_timeout();
    endfunction

    function bit busy();
      for (int index = 0; index < CONTEXTS; index++) begin
        if (open[index] || loose[index]) return 1;
      end
      return 0;
    endfunction

    function void advance(longint now);
      if (timeout_units == 0) return;
      for (int index = 0; index < CONTEXTS; index++) begin
        if ((open[index] || loose[index]) && now - stamp[index] > sure_timeout()) begin
          if (loose[index]) begin
            count(CNT_TIMEOUTS, 0, 1);
            count(CNT_PKTS_DISCARDED, 0, 1);
          end else begin
            count(CNT_TIMEOUTS);
            count(CNT_PKTS_DISCARDED);
          end
          open[index]     = 0;
          loose[index]    = 0;
          doomed[index]   = 0;
          building[index] = null;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Events at the link
    // ------------------------------------------------------------------------
    function void header_without_credit(int link);
      count(counter_e'(int'(CNT_NO_CREDIT0) + link));
    endfunction

    function void framing_error(int link);
      count(counter_e'(int'(CNT_CRC_ERRORS0) + link));
    endfunction

    function void make_loose(bit [7:0] context_index, longint now);
      if (!loose[context_index] && (open[context_index] || doomed[context_index])) begin
        count(CNT_TIMEOUTS, 0, 1);
        count(CNT_PKTS_DISCARDED, 0, 1);
      end
      loose[context_index]    = 1;
      doomed[context_index]   = 0;
      open[context_index]     = 0;
      building[context_index] = null;
      stamp[context_index]    = now;
    endfunction

    // ------------------------------------------------------------------------
    // A cell whose CRC word was sampled at edge e0
    // ------------------------------------------------------------------------
    function erb_packet cell_done(erb_cell item, longint e0, longint now);
      bit [7:0]  x = item.context_index();
      bit        fault;
      erb_packet done = null;

      if (item.corrupt) begin
        framing_error(item.link);
        return null;
      end

      // Race with the scanner: the cell is either appended or dropped on a
      // context that timed out just before, and the context times out later.
      if (item.races_timeout && open[x] && !loose[x]) begin
        count(CNT_CELLS_IN, 0, 1);
        count(CNT_CLOSED_DROPS, 0, 1);
        doomed[x]   = 1;
        stamp[x]    = now;
        building[x] = null;
        return null;
      end

      // Outcome not predicted: any clean packet may leave once, in any order
      if (loose[x] || !settled(x, now)) begin
        make_loose(x, now);
        count(CNT_CELLS_IN, 0, 1);
        count(CNT_CLOSED_DROPS, 0, 1);
        count(CNT_ERRORS, 0, 1);
        if (item.eop) begin
          count(CNT_PKTS_DISCARDED, 0, 1);
          if (item.intended != null && item.intended.cells > 0) begin
            item.intended.optional = 1;
            item.intended.e0_cycle = e0;
            expected[x].push_back(item.intended);
          end
        end
        return null;
      end

      if (!open[x]) begin
        if (!item.sop) begin
          count(CNT_CLOSED_DROPS);
          return null;
        end
        open[x]     = 1;
        cells[x]    = 1;
        exp_seq[x]  = item.seq + 8'd1;
        error[x]    = item.bytes_m1 != 6'd63 && !item.eop;
        stamp[x]    = now;
        building[x] = new(next_id++, x);
        count(CNT_CELLS_IN);
        if (error[x]) count(CNT_ERRORS);
      end else begin
        cells[x] = cells[x] + 1;
        fault = item.sop
             || item.seq != exp_seq[x]
             || cells[x] > int'(max_cells)
             || (item.bytes_m1 != 6'd63 && !item.eop);
        if (fault && !error[x]) count(CNT_ERRORS);
        error[x]   = error[x] | fault;
        exp_seq[x] = item.seq + 8'd1;
        stamp[x]   = now;
        count(CNT_CELLS_IN);
      end

      building[x].cells++;
      for (int index = 0; index <= int'(item.bytes_m1); index++) begin
        building[x].data.push_back(item.payload[index / 4][8*(index % 4) +: 8]);
      end

      if (item.eop) begin
        if (error[x]) begin
          count(CNT_PKTS_DISCARDED);
        end else begin
          done          = building[x];
          done.e0_cycle = e0;
          expected[x].push_back(done);
          required_pending++;
        end
        open[x]     = 0;
        error[x]    = 0;
        building[x] = null;
      end
      return done;
    endfunction

    // ------------------------------------------------------------------------
    // Matching a delivered packet
    // ------------------------------------------------------------------------
    // Returns the matched entry, or null. Optional entries ahead of the match
    // are skipped; a required one may not be.
    function erb_packet take(bit [7:0] context_index, bit [7:0] data[$], output string why);
      erb_packet candidate;
      why = "";
      for (int index = 0; index < expected[context_index].size(); index++) begin
        candidate = expected[context_index][index];
        if (same(candidate.data, data)) begin
          expected[context_index].delete(index);
          if (!candidate.optional) required_pending--;
          return candidate;
        end
        if (!candidate.optional) begin
          why = describe(candidate, data);
          return null;
        end
      end
      why = expected[context_index].size() == 0 ? "no packet of this context was expected"
                                                : "matches no packet that may leave";
      return null;
    endfunction

    function bit same(bit [7:0] want[$], bit [7:0] data[$]);
      if (want.size() != data.size()) return 0;
      for (int index = 0; index < data.size(); index++) begin
        if (want[index] != data[index]) return 0;
      end
      return 1;
    endfunction

    function string describe(erb_packet want, bit [7:0] data[$]);
      int first = -1;
      for (int index = 0; index < want.data.size() && index < data.size(); index++) begin
        if (want.data[index] != data[index]) begin
          first = index;
          break;
        end
      end
      if (first < 0) begin
        return $sformatf("packet %0d (%0d cells, eop at edge %0d) has %0d bytes, got %0d",
                         want.id, want.cells, want.e0_cycle, want.data.size(), data.size());
      end
      return $sformatf("packet %0d (%0d cells, eop at edge %0d): byte %0d (cell %0d, beat %0d) is %02h, expected %02h",
                       want.id, want.cells, want.e0_cycle, first, first / 64, first / 16,
                       data[first], want.data[first]);
    endfunction

    function int required_left();
      return required_pending;
    endfunction

  endclass

endpackage
