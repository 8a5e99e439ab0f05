// ============================================================================
// erb_tb.sv : self-checking top-level testbench
// ============================================================================
module erb_tb;
  import erb_model_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int     WALK_IDLE_LATENCY = 11;
  localparam int     CORE_RESET_CYCLES = 10;
  localparam int     APB_RESET_CYCLES  = 3;
  localparam real    PCLK_PERIOD_NS    = 20.0;
  localparam int     BANK_CELLS        = erb_pkg::CELLS_PER_BANK;
  localparam int     RESET_GUARD       = 16;
  localparam int     APB_WAIT_LIMIT    = 200;
  localparam int     APB_CYCLES_MAX    = 16;
  localparam longint WATCHDOG_CYCLES   = 100000;
  localparam longint WAIT_LIMIT        = 20000;
  // Banks leave reset at the fourth edge after rst_n rises at the earliest and
  // report free cells at the fifth. The top registers the count at the sixth,
  // so a credit register can load no earlier than the seventh.
  localparam int     FIRST_CREDIT_EDGE = 7;
  localparam int     LAST_CREDIT_EDGE  = 32;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real    clk_period_ns;
  logic   clk;
  logic   pclk;
  longint cycle;

  initial begin
    clk_period_ns = 8.333;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk = 1'b0;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // pclk starts between clk edges and drifts against clk from then on
  initial begin
    pclk = 1'b0;
    #3.1;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  always @(posedge clk) cycle = cycle + 1;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic              rst_n;
  logic              presetn;
  logic [3:0]        fab_valid;
  logic [3:0]        fab_first;
  logic [3:0][31:0]  fab_data;
  logic [3:0]        fab_credit;
  logic              eg_tvalid;
  logic              eg_tready;
  logic [127:0]      eg_tdata;
  logic [15:0]       eg_tkeep;
  logic              eg_tlast;
  logic [7:0]        eg_tuser;
  logic              apb_psel;
  logic              apb_penable;
  logic              apb_pwrite;
  logic [11:0]       apb_paddr;
  logic [31:0]       apb_pwdata;
  logic [31:0]       apb_prdata;
  logic              apb_pready;
  logic              apb_pslverr;
  logic              scan_en;
  logic              test_mode;
  logic [11:0]       scan_in;
  logic [11:0]       scan_out;

  erb dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .fab0_valid  (fab_valid[0]),
    .fab0_first  (fab_first[0]),
    .fab0_data   (fab_data[0]),
    .fab0_credit (fab_credit[0]),
    .fab1_valid  (fab_valid[1]),
    .fab1_first  (fab_first[1]),
    .fab1_data   (fab_data[1]),
    .fab1_credit (fab_credit[1]),
    .fab2_valid  (fab_valid[2]),
    .fab2_first  (fab_first[2]),
    .fab2_data   (fab_data[2]),
    .fab2_credit (fab_credit[2]),
    .fab3_valid  (fab_valid[3]),
    .fab3_first  (fab_first[3]),
    .fab3_data   (fab_data[3]),
    .fab3_credit (fab_credit[3]),
    .eg_tvalid   (eg_tvalid),
    .eg_tready   (eg_tready),
    .eg_tdata    (eg_tdata),
    .eg_tkeep    (eg_tkeep),
    .eg_tlast    (eg_tlast),
    .eg_tuser    (eg_tuser),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  erb_model  model;
  erb_random rng;
  string     test_name;
  string     test_names[$];
  int        seed;
  int        failures;
  bit        trace;

  // Link partners
  erb_cell   link_queue[LINKS][$];
  erb_cell   link_cell[LINKS];
  int        link_word[LINKS];
  int        partner_credits[LINKS];
  int        dut_credits[LINKS];
  int        credit_limit[LINKS];
  bit        limit_check[LINKS];
  longint    credit_pulses[LINKS];
  bit        cut_pending[LINKS];
  bit [3:0]  header_cuts;
  int        gap_percent;
  bit [3:0]  aligned;
  longint    header_block_until;
  bit        in_core_reset;
  longint    last_core_reset;
  longint    release_cycle;
  int        ctx_inflight[CONTEXTS];
  bit [7:0]  fabric_seq[CONTEXTS];

  // Ingress measurement
  bit        ingress_measure;
  longint    link_busy[LINKS];
  longint    link_words[LINKS];
  longint    credit_wait[LINKS];
  longint    credit_wait_max[LINKS];

  // Traffic manager
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_e;
  ready_mode_e ready_mode;
  int          ready_percent;
  longint      last_ready_low;

  // Egress scoreboard
  bit          monitor_on;
  bit          rx_open;
  bit [7:0]    rx_data[$];
  bit [7:0]    rx_user;
  longint      rx_first_cycle;
  longint      beat_presented;
  bit          prev_stall;
  bit          stall_check_skip;
  logic [127:0] prev_data;
  logic [15:0] prev_keep;
  logic        prev_last;
  logic [7:0]  prev_user;
  longint      delivered;
  longint      delivered_total;
  longint      beats_total;
  int          latency_max;
  int          latency_samples;
  int          backlog_snapshot;
  longint      last_egress_activity;
  longint      tbase;
  bit          tbase_stall;

  // Drain measurement
  bit          drain_measure;
  int          drain_old_left;
  longint      drain_first_beat;
  longint      drain_last_beat;
  longint      drain_beats;

  // Generator
  bit          gen_on;
  bit [3:0]    gen_links;
  int          gen_interleave;
  int          gen_min_cells;
  int          gen_max_cells;
  int          gen_short_percent;
  int          gen_fault_percent;
  int          gen_abandon_percent;
  int          gen_source_low;
  int          gen_source_high;
  bit [3:0]    gen_classes;
  erb_cell_fifo gen_pending[LINKS * 3];
  bit          abandoned[CONTEXTS];

  // ==========================================================================
  // Reporting
  // ==========================================================================
  function automatic void error(string text);
    failures++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (failures >= 20) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, failures);
      $finish;
    end
  endfunction

  function automatic bit [7:0] ctx_of(int source, int traffic_class);
    return {2'(traffic_class), 6'(source)};
  endfunction

  function automatic int unsigned timeout_stored(bit [31:0] value);
    if (value[15:0] >= 1 && value[15:0] <= 15) return 16;
    return value[15:0];
  endfunction

  function automatic int unsigned max_cells_stored(bit [31:0] value);
    if (value[8:0] == 0) return 1;
    return value[8:0];
  endfunction

  // ==========================================================================
  // Packets
  // ==========================================================================
  typedef erb_cell cell_list_t[$];

  function automatic cell_list_t make_packet(int link, bit [7:0] context_index, int cells, int last_bytes_m1);
    cell_list_t list;
    erb_packet  intended = new(0, context_index);
    for (int index = 0; index < cells; index++) begin
      erb_cell item = new();
      item.link          = link;
      item.source        = context_index[5:0];
      item.traffic_class = context_index[7:6];
      item.sop           = index == 0;
      item.eop           = index == cells - 1;
      item.bytes_m1      = item.eop ? 6'(last_bytes_m1) : 6'd63;
      item.seq           = fabric_seq[context_index];
      item.intended      = intended;
      fabric_seq[context_index] = fabric_seq[context_index] + 8'd1;
      for (int word = 0; word < 16; word++) item.payload[word] = rng.next();
      for (int position = 0; position <= int'(item.bytes_m1); position++) begin
        intended.data.push_back(item.payload[position / 4][8*(position % 4) +: 8]);
      end
      intended.cells++;
      ctx_inflight[context_index]++;
      list.push_back(item);
    end
    return list;
  endfunction

  function automatic void push_cells(int link, cell_list_t list);
    foreach (list[index]) link_queue[link].push_back(list[index]);
  endfunction

  function automatic void send_packet(int link, bit [7:0] context_index, int cells, int last_bytes_m1);
    push_cells(link, make_packet(link, context_index, cells, last_bytes_m1));
  endfunction

  function automatic void forget_cell(erb_cell item);
    ctx_inflight[item.context_index()]--;
  endfunction

  // Queue methods are used apart from other calls, since a pop inside an
  // argument reads as null in this simulator.
  function automatic void drop_first(ref cell_list_t list);
    forget_cell(list[0]);
    list.delete(0);
  endfunction

  function automatic void drop_last(ref cell_list_t list);
    forget_cell(list[list.size() - 1]);
    list.delete(list.size() - 1);
  endfunction

  function automatic void move_cell(int link, erb_cell_fifo from);
    erb_cell item = from.items[0];
    from.items.delete(0);
    link_queue[link].push_back(item);
  endfunction

  function automatic erb_cell stray_words(int link, int words);
    erb_cell item = new();
    item.link      = link;
    item.stray     = 1;
    item.cut_after = words;
    return item;
  endfunction

  // ==========================================================================
  // Link partners
  // ==========================================================================
  function automatic bit may_start(int link);
    erb_cell item;
    if (link_queue[link].size() == 0) return 0;
    if (in_core_reset || cycle < header_block_until) return 0;
    item = link_queue[link][0];
    if (cycle < item.not_before) return 0;
    if (item.stray) return 1;
    if (!item.without_credit && partner_credits[link] == 0) return 0;
    // A credit shown in this very cycle may or may not cover a header in it,
    // so no header is started then unless the count already covers it.
    if (fab_credit[link] && dut_credits[link] == 0) return 0;
    return 1;
  endfunction

  function automatic void send_word(int link);
    erb_cell item = link_cell[link];
    fab_valid[link] = 1'b1;
    fab_first[link] = link_word[link] == 0 && !item.stray;
    fab_data[link]  = item.stray ? rng.next() : item.word(link_word[link]);
    link_word[link]++;
  endfunction

  function automatic void finish_cell(int link);
    if (!link_cell[link].stray) forget_cell(link_cell[link]);
    link_cell[link] = null;
  endfunction

  function automatic void start_cell(int link);
    erb_cell item = link_queue[link][0];
    link_queue[link].delete(0);

    // Words after a cut cell would join it, so a stray group there is skipped
    if (item.stray && cut_pending[link]) return;
    link_cell[link] = item;
    link_word[link] = 0;
    if (!item.stray) begin
      item.header_cycle = cycle;
      if (cut_pending[link]) model.framing_error(link);
      cut_pending[link] = 0;
      if (partner_credits[link] > 0) partner_credits[link]--;
      item.granted = dut_credits[link] > 0;
      if (item.granted) dut_credits[link]--;
      else model.header_without_credit(link);
      if (trace) begin
        $display("cycle %0d: link %0d header %08h context %02h%s", cycle, link, item.header(), item.context_index(),
                 item.granted ? "" : " without credit");
      end
    end
    send_word(link);
  endfunction

  function automatic void drive_link(int link);
    erb_cell   item = link_cell[link];
    erb_packet done;
    bit        waiting;

    fab_valid[link] = 1'b0;
    fab_first[link] = 1'b0;
    fab_data[link]  = rng.next();

    if (ingress_measure && (item != null || link_queue[link].size() > 0)) link_busy[link]++;

    if (item != null) begin
      if (gap_percent > 0 && rng.chance(gap_percent)) return;
      if (link_word[link] == 1 && item.header_pause > 0) begin
        item.header_pause--;
        return;
      end
      if (item.cut_after > 0 && link_word[link] == item.cut_after) begin
        if (!item.stray && item.granted && item.header_cycle > last_core_reset) cut_pending[link] = 1;
        finish_cell(link);
        item = null;
      end else begin
        send_word(link);
        if (ingress_measure) link_words[link]++;
        if (link_word[link] == CELL_WORDS) begin
          if (item.granted && item.header_cycle > last_core_reset && !in_core_reset) begin
            done = model.cell_done(item, cycle + 1, tbase);
            if (trace) $display("cycle %0d: link %0d CRC word of context %02h seq %0d%s", cycle, link, item.context_index(),
                                item.seq, done != null ? ", packet complete" : "");
            if (done != null) done.backlog_at_e0 = backlog_snapshot;
          end
          finish_cell(link);
        end
        return;
      end
    end

    waiting = link_queue[link].size() > 0;
    if (waiting && !aligned[link] && may_start(link)) begin
      start_cell(link);
      if (ingress_measure && fab_valid[link]) link_words[link]++;
      waiting = 0;
    end
    credit_wait[link] = waiting ? credit_wait[link] + 1 : 0;
    if (credit_wait[link] > credit_wait_max[link]) credit_wait_max[link] = credit_wait[link];
  endfunction

  // Aligned links that hold cells start them together, so that their CRC
  // words meet.
  function automatic void start_aligned();
    bit [3:0] ready_links = aligned;
    for (int link = 0; link < LINKS; link++) begin
      if (link_queue[link].size() == 0) ready_links[link] = 0;
    end
    if (ready_links == 0) return;
    for (int link = 0; link < LINKS; link++) begin
      if (ready_links[link] && (link_cell[link] != null || fab_valid[link] || !may_start(link))) return;
    end
    for (int link = 0; link < LINKS; link++) begin
      if (ready_links[link]) begin
        start_cell(link);
        credit_wait[link] = 0;
        if (ingress_measure) link_words[link]++;
      end
    end
  endfunction

  function automatic bit links_busy();
    for (int link = 0; link < LINKS; link++) begin
      if (link_cell[link] != null || link_queue[link].size() > 0) return 1;
      for (int slot = 0; slot < 3; slot++) begin
        if (gen_pending[3 * link + slot].items.size() > 0) return 1;
      end
    end
    return 0;
  endfunction

  // ==========================================================================
  // Egress scoreboard
  // ==========================================================================
  function automatic void finish_packet();
    erb_packet got;
    string     why;
    int        latency;

    got = model.take(rx_user, rx_data, why);
    if (got == null) begin
      error($sformatf("egress packet of context %02h (class %0d, source %0d, %0d bytes, first beat at cycle %0d): %s",
                      rx_user, rx_user[7:6], rx_user[5:0], rx_data.size(), rx_first_cycle, why));
    end else begin
      delivered++;
      delivered_total++;
      if (trace) $display("cycle %0d: packet %0d of context %02h delivered, %0d bytes", cycle, got.id, rx_user, rx_data.size());
      if (got.one_beat() && got.backlog_at_e0 == 0 && last_ready_low < got.e0_cycle) begin
        latency = int'(rx_first_cycle - got.e0_cycle) - WALK_IDLE_LATENCY;
        latency_samples++;
        if (latency > latency_max) latency_max = latency;
      end
      if (got.marked) begin
        drain_old_left--;
        if (drain_old_left == 0) drain_last_beat = cycle;
      end
    end
    rx_data.delete();
    rx_open = 0;
  endfunction

  function automatic void take_beat();
    if (!rx_open) begin
      rx_open        = 1;
      rx_user        = eg_tuser;
      rx_first_cycle = beat_presented;
    end else if (eg_tuser != rx_user) begin
      error($sformatf("eg_tuser changed from %02h to %02h inside a packet", rx_user, eg_tuser));
    end
    if (!eg_tlast && eg_tkeep != 16'hFFFF) begin
      error($sformatf("eg_tkeep %04h on a beat that is not the last of context %02h", eg_tkeep, rx_user));
    end
    if (eg_tlast && (eg_tkeep == 0 || ((eg_tkeep & (eg_tkeep + 16'd1)) != 0))) begin
      error($sformatf("eg_tkeep %04h on the last beat of context %02h is not contiguous from byte 0", eg_tkeep, rx_user));
    end
    for (int lane = 0; lane < 16; lane++) begin
      if (eg_tkeep[lane]) rx_data.push_back(eg_tdata[8*lane +: 8]);
    end
    beats_total++;
    if (drain_measure && drain_old_left > 0) begin
      if (drain_beats == 0) drain_first_beat = cycle;
      drain_beats++;
    end
    beat_presented = -1;
    if (eg_tlast) begin
      finish_packet();
    end else if (rx_data.size() > 512 * 64) begin
      error($sformatf("egress packet of context %02h runs past the buffer size without eg_tlast", rx_user));
      rx_data.delete();
    end
  endfunction

  function automatic void watch_egress();
    if (prev_stall && !stall_check_skip) begin
      if (!eg_tvalid || eg_tdata != prev_data || eg_tkeep != prev_keep || eg_tlast != prev_last || eg_tuser != prev_user) begin
        error("egress beat dropped or changed while eg_tvalid was high and eg_tready low");
      end
    end
    stall_check_skip = 0;
    if (eg_tvalid && beat_presented < 0) beat_presented = cycle;
    if (!eg_tready) last_ready_low = cycle;
    if (eg_tvalid) last_egress_activity = cycle;
    if (eg_tvalid && eg_tready) take_beat();
    prev_stall = eg_tvalid && !eg_tready;
    prev_data  = eg_tdata;
    prev_keep  = eg_tkeep;
    prev_last  = eg_tlast;
    prev_user  = eg_tuser;
  endfunction

  // ==========================================================================
  // Generator
  // ==========================================================================
  function automatic bit pick_context(int link, output bit [7:0] context_index);
    int source;
    int traffic_class;
    for (int attempt = 0; attempt < 16; attempt++) begin
      source        = rng.range(gen_source_low / 4, gen_source_high / 4) * 4 + link;
      traffic_class = rng.range(0, 3);
      if (source < gen_source_low || source > gen_source_high || !gen_classes[traffic_class]) continue;
      context_index = ctx_of(source, traffic_class);
      if (abandoned[context_index] && !model.open[context_index] && model.settled(context_index, tbase)) begin
        abandoned[context_index] = 0;
      end
      if (ctx_inflight[context_index] == 0 && !abandoned[context_index] && model.settled(context_index, tbase)) return 1;
    end
    return 0;
  endfunction

  function automatic void inject_fault(ref cell_list_t list);
    int target = rng.range(0, list.size() - 1);
    case (rng.range(0, 6))
      0: list[target].corrupt = 1;
      1: if (target > 0) begin
           for (int index = target; index < list.size(); index++) list[index].seq = list[index].seq + 8'd1;
         end
      2: if (!list[target].eop) list[target].bytes_m1 = 6'(rng.range(0, 62));
      3: list[target].cut_after = rng.range(1, 17);
      4: if (target > 0) list[target].sop = 1;
      5: list[target].reserved = 8'(rng.range(1, 255));
      default: begin
        while (list.size() > 1 && list.size() > target + 1) drop_last(list);
        list[list.size() - 1].eop = 0;
        list[list.size() - 1].bytes_m1 = 6'd63;
        if (rng.chance(50)) abandoned[list[0].context_index()] = 1;
      end
    endcase
  endfunction

  function automatic void new_packet(int link, int slot);
    bit [7:0]   context_index;
    cell_list_t list;
    int         cells;
    int         last_bytes;

    if (!pick_context(link, context_index)) return;
    cells      = rng.range(gen_min_cells, gen_max_cells);
    last_bytes = rng.range(0, 63);
    if (rng.chance(gen_short_percent)) begin
      cells      = 1;
      last_bytes = rng.range(0, 15);
    end
    list = make_packet(link, context_index, cells, last_bytes);
    if (rng.chance(gen_fault_percent)) inject_fault(list);
    if (rng.chance(gen_abandon_percent) && list.size() > 1) begin
      drop_last(list);
      abandoned[context_index] = 1;
    end
    if (gen_fault_percent > 0 && rng.chance(gen_fault_percent)) begin
      gen_pending[3 * link + slot].items.push_back(stray_words(link, rng.range(1, 6)));
    end
    foreach (list[index]) gen_pending[3 * link + slot].items.push_back(list[index]);
  endfunction

  function automatic void feed_links();
    int slot;
    for (int link = 0; link < LINKS; link++) begin
      if (!gen_links[link] || link_queue[link].size() >= 2) continue;
      for (int index = 0; index < gen_interleave; index++) begin
        if (gen_pending[3 * link + index].items.size() == 0) new_packet(link, index);
      end
      slot = rng.range(0, gen_interleave - 1);
      for (int step = 0; step < gen_interleave; step++) begin
        if (gen_pending[3 * link + slot].items.size() > 0) begin
          move_cell(link, gen_pending[3 * link + slot]);
          break;
        end
        slot = (slot + 1) % gen_interleave;
      end
    end
  endfunction

  function automatic void generator(int cells_low, int cells_high, int interleave = 2);
    gen_min_cells       = cells_low;
    gen_max_cells       = cells_high;
    gen_interleave      = interleave;
    gen_links           = 4'hF;
    gen_short_percent   = 20;
    gen_fault_percent   = 0;
    gen_abandon_percent = 0;
    gen_source_low      = 0;
    gen_source_high     = 63;
    gen_classes         = 4'hF;
    gen_on              = 1;
  endfunction

  // ==========================================================================
  // Clock tick
  // ==========================================================================
  // Outputs are sampled and inputs driven at the falling edge, clear of the
  // edge that the design samples.
  always @(negedge clk) begin
    // eg_tready set here is the value that the next rising edge takes
    case (ready_mode)
      READY_HIGH: eg_tready = 1'b1;
      READY_LOW:  eg_tready = 1'b0;
      default:    eg_tready = rng.chance(ready_percent);
    endcase
    if (monitor_on) watch_egress();
    backlog_snapshot = model.required_left();

    if (gen_on) feed_links();
    for (int link = 0; link < LINKS; link++) drive_link(link);
    start_aligned();
    if (monitor_on && $countones(fab_credit) > 1) error($sformatf("fab_credit is %b, more than one link gets a credit", fab_credit));
    if (monitor_on && in_core_reset && (fab_credit != 0 || eg_tvalid)) error("fab_credit or eg_tvalid is high while rst_n is low");
    if (monitor_on && !in_core_reset && release_cycle >= 0) check_first_credit();
    for (int link = 0; link < LINKS; link++) begin
      if (fab_credit[link] && !in_core_reset) begin
        partner_credits[link]++;
        dut_credits[link]++;
        credit_pulses[link]++;
      end
    end

    if (!tbase_stall) tbase++;
    tbase_stall = eg_tvalid && !eg_tready;

    if (cycle % 16 == 0) model.advance(tbase);

    if (cycle >= WATCHDOG_CYCLES) begin
      $display("ERROR cycle %0d: watchdog, the run did not finish", cycle);
      $display("BENCH FAIL %s: watchdog", test_name);
      $finish;
    end
  end

  // The count of edges since rst_n rose gives the edge that loaded the
  // fab_credit seen here.
  function automatic void check_first_credit();
    longint edge_number = cycle - release_cycle;
    if (fab_credit != 0) begin
      if (trace) $display("cycle %0d: first credit after rst_n at edge %0d", cycle, edge_number);
      if (edge_number < FIRST_CREDIT_EDGE) begin
        error($sformatf("fab_credit is %b at edge %0d after rst_n rose, before the banks can report free cells", fab_credit, edge_number));
      end
      release_cycle = -1;
    end else if (edge_number >= LAST_CREDIT_EDGE) begin
      error($sformatf("no credit in the %0d cycles after rst_n rose", LAST_CREDIT_EDGE));
      release_cycle = -1;
    end
  endfunction

  // ==========================================================================
  // Register port
  // ==========================================================================
  function automatic void apb_idle();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endfunction

  // Inputs change at the falling edge of pclk; pready is looked at 1 ns later,
  // which shows what the next rising edge will take.
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit slverr, output bit aborted,
                            input bit start_now = 0);
    int waited = 0;
    rdata   = 0;
    slverr  = 0;
    aborted = 0;
    if (!start_now) @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? wdata : rng.next();
    @(negedge pclk);
    if (!presetn) begin
      apb_idle();
      aborted = 1;
      return;
    end
    apb_penable = 1'b1;
    forever begin
      #1;
      if (!presetn) begin
        apb_idle();
        aborted = 1;
        return;
      end
      if (apb_pready) break;
      waited++;
      if (waited > APB_WAIT_LIMIT) begin
        error($sformatf("APB %s of %03h: no pready after %0d pclk cycles", write ? "write" : "read", address, waited));
        apb_idle();
        aborted = 1;
        return;
      end
      @(negedge pclk);
    end
    rdata  = apb_prdata;
    slverr = apb_pslverr;
    if (waited + 2 > APB_CYCLES_MAX) begin
      error($sformatf("APB %s of %03h took %0d pclk cycles from its setup phase", write ? "write" : "read", address, waited + 2));
    end
    @(negedge pclk);
    apb_idle();
  endtask

  function automatic void note_write(bit [11:0] address, bit [31:0] value);
    int link;
    if (address == REG_TIMEOUT) model.timeout_units = timeout_stored(value);
    if (address == REG_MAX_CELLS) model.max_cells = max_cells_stored(value);
    if (address >= REG_CREDIT_LIMIT && address < REG_CREDIT_LIMIT + 16) begin
      link = int'(address - REG_CREDIT_LIMIT) / 4;
      credit_limit[link] = value[3:0];
      limit_check[link]  = dut_credits[link] <= int'(value[3:0]);
    end
  endfunction

  task automatic reg_write(bit [11:0] address, bit [31:0] value);
    bit [31:0] rdata;
    bit        slverr;
    bit        aborted;
    apb_access(1, address, value, rdata, slverr, aborted);
    if (slverr || aborted) error($sformatf("APB write of %08h to %03h failed (pslverr %0d)", value, address, slverr));
    else note_write(address, value);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] value);
    bit slverr;
    bit aborted;
    apb_access(0, address, 0, value, slverr, aborted);
    if (slverr || aborted) error($sformatf("APB read of %03h failed (pslverr %0d)", address, slverr));
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] want, string what);
    bit [31:0] value;
    reg_read(address, value);
    if (value != want) error($sformatf("%s: register %03h reads %08h, expected %08h", what, address, value, want));
  endtask

  // The first rising edge of pclk after now is the first cycle of the access.
  task automatic apb_first_cycle(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                                 output bit [31:0] rdata, output bit slverr);
    bit aborted;
    if (pclk) @(negedge pclk);
    apb_access(write, address, wdata, rdata, slverr, aborted, 1);
    if (aborted) error($sformatf("APB access to %03h in the first cycle after a reset did not complete", address));

    // Accesses in the first 5 pclk cycles after rst_n may still see the core in reset
    repeat (6) @(negedge pclk);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  function automatic void on_core_reset(bit restart);
    in_core_reset   = 1;
    last_core_reset = cycle;
    model.core_reset();
    delivered = 0;
    for (int link = 0; link < LINKS; link++) begin
      dut_credits[link]  = 0;
      cut_pending[link]  = 0;
      credit_limit[link] = LIMIT_RESET;
      limit_check[link]  = 1;
      if (restart) begin
        partner_credits[link] = 0;
        if (link_cell[link] != null) finish_cell(link);
      end
    end
    rx_open = 0;
    rx_data.delete();
    beat_presented   = -1;
    prev_stall       = 0;
    stall_check_skip = 1;
  endfunction

  function automatic void on_core_release();
    in_core_reset      = 0;
    release_cycle      = cycle;
    header_block_until = cycle + RESET_GUARD;
  endfunction

  // restart: the link partners and the traffic manager restart with the core
  task automatic core_reset(bit restart, int cycles = CORE_RESET_CYCLES);
    @(negedge clk);
    #1;
    rst_n = 1'b0;
    on_core_reset(restart);
    repeat (cycles) @(negedge clk);
    #1;
    rst_n = 1'b1;
    on_core_release();
  endtask

  task automatic hold_apb_reset(int cycles);
    repeat (cycles) begin
      @(negedge pclk);
      #1;
      if (apb_pready || apb_pslverr || apb_prdata != 0) error("apb_pready, apb_pslverr or apb_prdata is not 0 while presetn is low");
    end
    @(negedge pclk);
    #2;
    presetn = 1'b1;
  endtask

  task automatic apb_reset(int cycles = APB_RESET_CYCLES);
    @(negedge pclk);
    #2;
    presetn = 1'b0;
    hold_apb_reset(cycles - 1);
  endtask

  task automatic both_resets();
    @(negedge clk);
    #1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    on_core_reset(1);
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        #1;
        rst_n = 1'b1;
        on_core_release();
      end
      begin
        repeat (APB_RESET_CYCLES) @(negedge pclk);
        #2;
        presetn = 1'b1;
      end
    join
  endtask

  // ==========================================================================
  // Waits
  // ==========================================================================
  task automatic run_cycles(longint cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_links_idle(string what);
    longint start = cycle;
    while (links_busy()) begin
      @(negedge clk);
      if (cycle - start > WAIT_LIMIT) begin
        error($sformatf("%s: link partners still hold cells after %0d cycles (credits %0d %0d %0d %0d)",
                        what, WAIT_LIMIT, partner_credits[0], partner_credits[1], partner_credits[2], partner_credits[3]));
        return;
      end
    end
  endtask

  task automatic wait_delivered(string what);
    longint start = cycle;
    while (model.required_left() > 0 || rx_open) begin
      @(negedge clk);
      if (cycle - start > WAIT_LIMIT) begin
        error($sformatf("%s: %0d packets not delivered after %0d cycles", what, model.required_left(), WAIT_LIMIT));
        report_missing();
        return;
      end
    end
  endtask

  function automatic void report_missing();
    int shown = 0;
    for (int index = 0; index < CONTEXTS && shown < 8; index++) begin
      foreach (model.expected[index][position]) begin
        if (!model.expected[index][position].optional && shown < 8) begin
          $display("  missing: context %02h packet %0d, %0d cells, eop at edge %0d",
                   index, model.expected[index][position].id, model.expected[index][position].cells,
                   model.expected[index][position].e0_cycle);
          shown++;
        end
      end
    end
  endfunction

  task automatic wait_contexts_done(bit [7:0] contexts[$], string what);
    longint start = cycle;
    bit     busy;
    do begin
      @(negedge clk);
      busy = 0;
      foreach (contexts[index]) busy |= ctx_inflight[contexts[index]] != 0 || model.expected[contexts[index]].size() != 0;
    end while (busy && cycle - start < WAIT_LIMIT);
    if (busy) error($sformatf("%s: packets of the chosen contexts are not through after %0d cycles", what, WAIT_LIMIT));
  endtask

  task automatic wait_tbase(longint target);
    while (tbase < target) @(negedge clk);
  endtask

  // ==========================================================================
  // Drain and final checks
  // ==========================================================================
  task automatic check_buffer_empty(string what);
    bit [31:0] free_cells;
    bit [31:0] ring_free;
    bit        full;
    for (int attempt = 0; attempt < 20; attempt++) begin
      reg_read(REG_FREE_CELLS, free_cells);
      reg_read(REG_CQ_FREE, ring_free);
      full = ring_free == 32'h4040_4040;
      for (int bank = 0; bank < 4; bank++) full &= int'(free_cells[8*bank +: 8]) == BANK_CELLS;
      if (full) return;
      repeat (64) @(negedge clk);
    end
    error($sformatf("%s: FREE_CELLS reads %08h and CQ_FREE %08h after the drain, expected %0d cells a bank and 64 entries a ring",
                    what, free_cells, ring_free, BANK_CELLS));
  endtask

  task automatic check_counters(string what);
    bit [31:0] value;
    for (int index = 0; index < int'(CNT_TOTAL); index++) begin
      counter_e counter = counter_e'(index);
      reg_read(counter_address(counter), value);
      if (counter == CNT_PKTS_OUT) begin
        if (longint'(value) != delivered) error($sformatf("%s: PKTS_OUT reads %0d, %0d packets were delivered", what, value, delivered));
      end else if (!model.counter_fits(counter, value)) begin
        if (model.count_low[counter] == model.count_high[counter]) begin
          error($sformatf("%s: %s reads %0d, expected %0d", what, counter_name(counter), value, model.count_low[counter]));
        end else begin
          error($sformatf("%s: %s reads %0d, expected %0d to %0d", what, counter_name(counter), value,
                          model.count_low[counter], model.count_high[counter]));
        end
      end
    end
  endtask

  // Packets that the generator has begun are still sent whole
  function automatic void stop_generator();
    gen_on = 0;
    for (int link = 0; link < LINKS; link++) begin
      for (int slot = 0; slot < 3; slot++) begin
        while (gen_pending[3 * link + slot].items.size() > 0) move_cell(link, gen_pending[3 * link + slot]);
      end
    end
  endfunction

  task automatic drain_and_check(string what);
    longint start;

    stop_generator();
    ready_mode = READY_HIGH;
    gap_percent = 0;
    wait_links_idle(what);

    // A cut cell ends only at the next header, so one more cell follows it.
    for (int link = 0; link < LINKS; link++) begin
      if (cut_pending[link]) send_packet(link, ctx_of(60 + link, 3), 1, 63);
    end
    wait_links_idle(what);

    // Open contexts close by timeout
    start = cycle;
    while (model.busy()) begin
      @(negedge clk);
      if (model.timeout_units == 0 || cycle - start > WAIT_LIMIT) begin
        for (int index = 0; index < CONTEXTS; index++) begin
          if (model.open[index] || model.loose[index]) $display("  open: context %02h", index);
        end
        error($sformatf("%s: contexts are still open at the end of traffic", what));
        break;
      end
    end

    wait_delivered(what);
    start = cycle;
    while (cycle - last_egress_activity < 64 && cycle - start < WAIT_LIMIT) @(negedge clk);
    run_cycles(64);

    check_buffer_empty(what);
    check_counters(what);
    for (int link = 0; link < LINKS; link++) begin
      if (limit_check[link] && dut_credits[link] != credit_limit[link]) begin
        error($sformatf("%s: link %0d holds %0d credits at rest, its limit is %0d", what, link, dut_credits[link], credit_limit[link]));
      end
    end
  endtask

  // ==========================================================================
  // Run set-up
  // ==========================================================================
  task automatic start_run();
    rst_n   = 1'b0;
    presetn = 1'b0;
    on_core_reset(1);
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        #1;
        rst_n = 1'b1;
        on_core_release();
      end
      begin
        repeat (APB_RESET_CYCLES) @(negedge pclk);
        #2;
        presetn = 1'b1;
      end
    join
    monitor_on = 1;
    run_cycles(40);
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  task automatic test_workload();
    real    ingress;
    real    ratio;
    real    egress;
    longint start;
    bit [31:0] free_cells;
    int     free_sum;

    // One-beat packets on all four links at once, with egress idle
    aligned = 4'hF;
    for (int batch = 0; batch < 16; batch++) begin
      for (int link = 0; link < LINKS; link++) begin
        send_packet(link, ctx_of(4 * (batch % 16) + link, (batch + link) % 4), 1, rng.range(0, 15));
      end
      wait_links_idle("latency batch");
      wait_delivered("latency batch");
      run_cycles(8);
    end

    // Four links at one word a cycle, last words aligned
    ingress_measure = 1;
    for (int link = 0; link < LINKS; link++) begin
      link_busy[link]  = 0;
      link_words[link] = 0;
    end
    for (int link = 0; link < LINKS; link++) begin
      int left = 120;
      while (left > 0) begin
        int cells = rng.range(1, 6);
        if (cells > left) cells = left;
        send_packet(link, ctx_of(4 * rng.range(0, 15) + link, rng.range(0, 3)), cells, cells == 1 ? rng.range(0, 15) : rng.range(0, 63));
        left -= cells;
      end
    end
    wait_links_idle("ingress phase");
    ingress_measure = 0;
    ingress = 2.0;
    for (int link = 0; link < LINKS; link++) begin
      ratio = link_busy[link] == 0 ? 0.0 : real'(link_words[link]) / real'(link_busy[link]);
      if (ratio < ingress) ingress = ratio;
    end
    wait_delivered("ingress phase");

    // Fill the buffer with egress held, then drain it. The links stay aligned,
    // so that near the end of the fill several cells meet in one bank.
    ready_mode = READY_LOW;
    for (int link = 0; link < LINKS; link++) begin
      for (int round = 0; round < 16; round++) begin
        send_packet(link, ctx_of(4 * rng.range(0, 15) + link, round % 4), 8, rng.range(0, 63));
        send_packet(link, ctx_of(4 * rng.range(0, 15) + link, (round + 1) % 4), 1, rng.range(0, 15));
      end
    end
    start = cycle;
    forever begin
      @(negedge clk);
      if (credit_wait[0] > 300 && credit_wait[1] > 300 && credit_wait[2] > 300 && credit_wait[3] > 300) break;
      if (cycle - start > WAIT_LIMIT) begin
        error("fill phase: the links never ran out of credits with egress held");
        break;
      end
    end
    reg_read(REG_FREE_CELLS, free_cells);
    free_sum = 0;
    for (int bank = 0; bank < 4; bank++) free_sum += free_cells[8*bank +: 8];
    if (free_sum > 16) error($sformatf("fill phase: credits stopped with %0d free cells (FREE_CELLS %08h)", free_sum, free_cells));

    drain_old_left = 0;
    for (int index = 0; index < CONTEXTS; index++) begin
      foreach (model.expected[index][position]) begin
        if (!model.expected[index][position].optional) begin
          model.expected[index][position].marked = 1;
          drain_old_left++;
        end
      end
    end
    drain_beats   = 0;
    drain_measure = 1;
    ready_mode    = READY_HIGH;
    start = cycle;
    while (drain_old_left > 0 && cycle - start < WAIT_LIMIT) @(negedge clk);
    drain_measure = 0;
    aligned       = 4'h0;
    egress = drain_beats == 0 ? 0.0 : real'(drain_beats) / real'(drain_last_beat - drain_first_beat + 1);

    drain_and_check("workload");
    $display("FIGURE ingress_words_per_cycle %0.3f", ingress);
    $display("FIGURE egress_words_per_cycle %0.3f", egress);
    if (latency_samples == 0) error("no one-beat packet met an idle buffer, so the append latency was not measured");
    else $display("FIGURE append_latency %0d", latency_max);
    $display("workload: %0d latency samples, drain of %0d beats in %0d cycles", latency_samples, drain_beats,
             drain_last_beat - drain_first_beat + 1);
  endtask

  // ==========================================================================
  // Run: random_ready
  // ==========================================================================
  task automatic test_random_ready();
    int percent[12] = '{90, 50, 15, 70, 35, 100, 5, 60, 25, 95, 45, 80};
    generator(1, 12, 3);
    ready_mode = READY_RANDOM;
    foreach (percent[phase]) begin
      ready_percent = percent[phase];
      gap_percent   = phase % 3 == 2 ? 5 : 0;
      aligned       = phase % 3 == 1 ? 4'hF : 4'h0;
      run_cycles(1000);
    end
    aligned = 4'h0;
    drain_and_check("random_ready");
  endtask

  // ==========================================================================
  // Run: errors
  // ==========================================================================
  task automatic test_errors();
    cell_list_t list;
    cell_list_t held;
    erb_cell    rogue;
    longint     pulses;
    longint     start;

    reg_write(REG_MAX_CELLS, 4);
    reg_write(REG_TIMEOUT, 0);
    generator(1, 3, 1);
    gen_links       = 4'b0111;
    gen_source_low  = 40;
    gen_source_high = 59;
    ready_mode      = READY_RANDOM;
    ready_percent   = 70;

    // CRC error in a sop, a middle and an eop cell
    list = make_packet(0, ctx_of(0, 0), 3, 63);
    list[0].corrupt = 1;
    push_cells(0, list);
    list = make_packet(0, ctx_of(4, 1), 4, 20);
    list[1].corrupt = 1;
    push_cells(0, list);
    list = make_packet(0, ctx_of(8, 2), 3, 40);
    list[2].corrupt = 1;
    push_cells(0, list);
    send_packet(0, ctx_of(8, 2), 2, 10);
    send_packet(0, ctx_of(8, 2), 2, 11);

    // Sequence gap, then a packet that opens with its own seq
    list = make_packet(1, ctx_of(1, 0), 4, 63);
    list[2].seq = list[2].seq + 8'd1;
    list[3].seq = list[3].seq + 8'd1;
    push_cells(1, list);
    fabric_seq[ctx_of(1, 0)] = 8'd200;
    send_packet(1, ctx_of(1, 0), 2, 5);

    // Sop on an open context
    list = make_packet(1, ctx_of(5, 1), 4, 63);
    list[2].sop = 1;
    push_cells(1, list);

    // Over the length limit, and a packet at it
    send_packet(1, ctx_of(9, 3), 5, 30);
    send_packet(1, ctx_of(13, 3), 4, 30);

    // Short cell without eop, in the middle and at the start
    list = make_packet(2, ctx_of(2, 0), 3, 63);
    list[1].bytes_m1 = 6'd31;
    push_cells(2, list);
    list = make_packet(2, ctx_of(6, 1), 2, 63);
    list[0].bytes_m1 = 6'd15;
    push_cells(2, list);

    // Several faults in one packet count once
    list = make_packet(2, ctx_of(10, 2), 4, 63);
    list[1].bytes_m1 = 6'd7;
    list[2].seq      = list[2].seq + 8'd3;
    list[3].sop      = 1;
    push_cells(2, list);

    // A cell cut by the next header, and words outside any cell
    list = make_packet(2, ctx_of(14, 0), 1, 63);
    list[0].cut_after = 9;
    push_cells(2, list);
    send_packet(2, ctx_of(18, 1), 2, 63);
    link_queue[2].push_back(stray_words(2, 5));
    send_packet(2, ctx_of(22, 2), 1, 3);

    // Cell without sop on a closed context
    list = make_packet(2, ctx_of(26, 3), 2, 63);
    drop_first(list);
    push_cells(2, list);

    // Headers without credit: spend the link's credits under a limit of 0
    reg_write(REG_CREDIT_LIMIT + 12, 0);
    for (int index = 0; index < LIMIT_RESET - 1; index++) send_packet(3, ctx_of(3 + 4 * index, index % 4), 1, 63);
    held = make_packet(3, ctx_of(31, 1), 3, 50);
    link_queue[3].push_back(held[0]);
    while (link_cell[3] != null || link_queue[3].size() > 0) @(negedge clk);
    pulses = credit_pulses[3];
    run_cycles(200);
    if (credit_pulses[3] != pulses || partner_credits[3] != 0) error("a credit limit of 0 still gave link 3 a credit");
    rogue = held[2].copy();
    rogue.without_credit = 1;
    ctx_inflight[rogue.context_index()]++;
    link_queue[3].push_back(rogue);
    list = make_packet(3, ctx_of(27, 2), 1, 9);
    list[0].without_credit = 1;
    push_cells(3, list);
    while (link_cell[3] != null || link_queue[3].size() > 0) @(negedge clk);
    if (rogue.granted || list[0].granted) error("bench: a header meant to arrive without credit found one");
    reg_write(REG_CREDIT_LIMIT + 12, LIMIT_RESET);
    link_queue[3].push_back(held[1]);
    link_queue[3].push_back(held[2]);

    // Drops in a row on every link: CRC errors, cut cells and an open context
    for (int link = 0; link < LINKS; link++) begin
      for (int index = 0; index < 3; index++) begin
        list = make_packet(link, ctx_of(32 + link, index), 1, 63);
        list[0].corrupt = 1;
        push_cells(link, list);
      end
      list = make_packet(link, ctx_of(36 + link, 0), 3, 63);
      list[0].cut_after = 5;
      list[1].cut_after = 12;
      push_cells(link, list);
      send_packet(link, ctx_of(36 + link, 1), 2, 30);
      link_queue[link].push_back(stray_words(link, 3));
      list = make_packet(link, ctx_of(36 + link, 2), 3, 63);
      list[2].corrupt = 1;
      push_cells(link, list);
      send_packet(link, ctx_of(36 + link, 2), 1, 7);
      send_packet(link, ctx_of(36 + link, 3), 2, 63);
    end

    run_cycles(300);
    drain_and_check("errors");

    // Six headers one cycle apart, each cutting the cell before it. The port
    // holds at most four cells ahead of their appends and refuses a header
    // here. That cell counts as cut, and its credit must come back.
    while (link_cell[3] != null || link_queue[3].size() > 0) @(negedge clk);
    start = cycle;
    while (partner_credits[3] < LIMIT_RESET && cycle - start < 1000) @(negedge clk);
    if (partner_credits[3] < LIMIT_RESET) error($sformatf("link 3 holds %0d credits before the header burst", partner_credits[3]));
    for (int index = 0; index < 6; index++) begin
      list = make_packet(3, ctx_of(43 + 4 * (index % 4), index / 4), 1, 63);
      list[0].cut_after = 1;
      push_cells(3, list);
    end
    list = make_packet(3, ctx_of(59, 3), 1, 20);
    list[0].not_before = cycle + 40;
    push_cells(3, list);
    while (link_cell[3] != null || link_queue[3].size() > 0) @(negedge clk);
    run_cycles(200);
    if (partner_credits[3] != LIMIT_RESET) begin
      error($sformatf("link 3 holds %0d credits after a burst of headers one cycle apart, its limit is %0d",
                      partner_credits[3], LIMIT_RESET));
    end
    drain_and_check("header burst");
  endtask

  // ==========================================================================
  // Run: timeout
  // ==========================================================================
  task automatic test_timeout();
    erb_cell    racer[48];
    bit [7:0]   racing[$];
    cell_list_t list;
    cell_list_t last_cells;
    longint     start;
    longint     frozen;
    bit [31:0]  timeouts_before;
    bit [31:0]  timeouts_after;
    bit         open_left;

    reg_write(REG_TIMEOUT, 16);
    generator(1, 4, 1);
    gen_source_low  = 0;
    gen_source_high = 15;
    ready_mode      = READY_RANDOM;
    ready_percent   = 90;

    // Contexts opened and left idle
    for (int index = 0; index < 48; index++) begin
      int source = 16 + index;
      racing.push_back(ctx_of(source, index % 4));
      list = make_packet(source % 4, racing[index], 3, 63);
      drop_last(list);
      racer[index] = list[1];
      racer[index].races_timeout = 1;
      link_queue[source % 4].push_back(list[0]);
    end
    start = cycle;
    for (int index = 0; index < 48; index++) begin
      while (!model.open[racing[index]] && cycle - start < WAIT_LIMIT) @(negedge clk);
    end

    // Cells of those contexts arrive across the timeout, while others stream
    for (int index = 0; index < 48; index++) begin
      wait_tbase(model.stamp[racing[index]] + model.earliest_timeout() + 80 + 30 * index);
      link_queue[racer[index].link].push_back(racer[index]);
    end

    // Every one of them times out
    start = cycle;
    do begin
      @(negedge clk);
      open_left = 0;
      foreach (racing[index]) open_left |= model.open[racing[index]] | model.loose[racing[index]];
    end while (open_left && cycle - start < WAIT_LIMIT);

    // A cell after the timeout is dropped on the closed context
    for (int index = 0; index < 8; index++) begin
      list = make_packet(racer[index].link, racing[index], 2, 63);
      drop_first(list);
      push_cells(racer[index].link, list);
    end
    foreach (racing[index]) send_packet(racer[index].link, racing[index], rng.range(1, 3), rng.range(0, 63));
    wait_contexts_done(racing, "timeout race");

    // A long egress stall with open contexts: the time base stops
    stop_generator();
    wait_links_idle("timeout stall");
    wait_delivered("timeout stall");
    ready_mode = READY_LOW;
    send_packet(0, ctx_of(0, 3), 1, 63);
    for (int index = 0; index < 8; index++) begin
      list = make_packet(index % 4, ctx_of(16 + index, 1), 3, 20);
      last_cells.push_back(list[list.size() - 1]);
      list.delete(list.size() - 1);
      push_cells(index % 4, list);
    end
    wait_links_idle("timeout stall");
    start = cycle;
    while (!prev_stall && cycle - start < 1000) @(negedge clk);
    if (!prev_stall) error("timeout stall: no beat reached the egress port");
    reg_read(REG_TIMEOUTS, timeouts_before);
    frozen = tbase;
    run_cycles(model.sure_timeout() + 1500);
    reg_read(REG_TIMEOUTS, timeouts_after);
    if (tbase - frozen > 64) error("bench: the time base ran during the egress stall");
    if (timeouts_after != timeouts_before) begin
      error($sformatf("timeout stall: TIMEOUTS went from %0d to %0d while egress was stalled", timeouts_before, timeouts_after));
    end
    ready_mode = READY_HIGH;
    foreach (last_cells[index]) link_queue[index % 4].push_back(last_cells[index]);
    drain_and_check("timeout");
  endtask

  // ==========================================================================
  // Run: ring_full
  // ==========================================================================
  task automatic test_ring_full();
    int         sources[12] = '{33, 34, 35, 37, 38, 39, 41, 42, 43, 45, 46, 47};
    cell_list_t list;
    longint     start;
    bit [31:0]  ring_free;
    int         lowest_free;
    longint     wait_max;

    reg_write(REG_MAX_CELLS, 400);
    reg_write(REG_TIMEOUT, 16);
    ready_mode = READY_HIGH;
    start = tbase;

    // One long packet of class 1 on link 0
    send_packet(0, ctx_of(0, 1), 300, 63);

    // Class 0 contexts left open, due while the ring is full
    foreach (sources[index]) begin
      wait_tbase(start + 1300 + 80 * index);
      list = make_packet(sources[index] % 4, ctx_of(sources[index], 0), 2, 63);
      drop_last(list);
      push_cells(sources[index] % 4, list);
    end

    // One-cell class 0 packets on the other links fill ring 0
    wait_tbase(start + 4800);
    generator(1, 1, 1);
    gen_links         = 4'b1110;
    gen_classes       = 4'b0001;
    gen_source_low    = 0;
    gen_source_high   = 31;
    gen_short_percent = 50;
    for (int link = 0; link < LINKS; link++) credit_wait_max[link] = 0;
    lowest_free = 64;
    start = cycle;
    forever begin
      reg_read(REG_CQ_FREE, ring_free);
      if (int'(ring_free[6:0]) < lowest_free) lowest_free = ring_free[6:0];
      if (ctx_inflight[ctx_of(0, 1)] == 0) begin
        gen_links = 4'b1111;
        if (model.expected[ctx_of(0, 1)].size() == 0) break;
      end
      if (cycle - start > WAIT_LIMIT) begin
        error("ring_full: the long packet did not leave");
        break;
      end
    end
    run_cycles(1000);
    wait_max = 0;
    for (int link = 1; link < LINKS; link++) if (credit_wait_max[link] > wait_max) wait_max = credit_wait_max[link];
    $display("ring_full: ring 0 down to %0d free entries, links waited up to %0d cycles for credit", lowest_free, wait_max);
    if (lowest_free > 40) error($sformatf("ring_full: ring 0 never held more than %0d entries", 64 - lowest_free));
    if (wait_max < 100) error("ring_full: ingress never stopped while ring 0 was full");
    drain_and_check("ring_full");
  endtask

  // ==========================================================================
  // Run: two_links
  // ==========================================================================
  task automatic test_two_links();
    bit [7:0]   split_context = ctx_of(7, 2);
    cell_list_t list;
    longint     start;

    reg_write(REG_TIMEOUT, 16);
    generator(1, 4, 1);
    gen_links  = 4'b1100;
    ready_mode = READY_RANDOM;
    ready_percent = 80;

    model.make_loose(split_context, tbase);
    aligned = 4'b0011;
    for (int packet = 0; packet < 24; packet++) begin
      int cells = rng.range(2, 4);
      list = make_packet(0, split_context, cells, rng.range(0, 63));
      foreach (list[index]) begin
        list[index].link = index % 2;
        link_queue[index % 2].push_back(list[index]);
      end
      if (cells % 2 == 1) send_packet(1, ctx_of(13, 1), 1, 63);
    end
    start = cycle;
    while ((link_queue[0].size() > 0 || link_queue[1].size() > 0 || link_cell[0] != null || link_cell[1] != null)
           && cycle - start < WAIT_LIMIT) @(negedge clk);
    aligned = 4'b0000;

    // Once it has settled, the context carries clean packets on one link
    start = cycle;
    while (model.loose[split_context] && cycle - start < WAIT_LIMIT) @(negedge clk);
    send_packet(0, split_context, 3, 20);
    send_packet(0, split_context, 1, 0);

    // Second header swept across the append of the first cell
    stop_generator();
    wait_links_idle("two_links sweep");
    for (int offset = 1; offset <= 24; offset++) begin
      int       first_link = offset % 2;
      bit [7:0] sweep_context = ctx_of(4 * (offset % 16), offset / 16);

      start = cycle;
      while ((dut_credits[0] == 0 || dut_credits[1] == 0) && cycle - start < WAIT_LIMIT) @(negedge clk);
      list = make_packet(first_link, sweep_context, 2, rng.range(0, 63));
      list[1].link       = 1 - first_link;
      list[0].not_before = cycle + 2;
      list[1].not_before = cycle + 2 + offset;
      link_queue[first_link].push_back(list[0]);
      link_queue[1 - first_link].push_back(list[1]);
      wait_links_idle("two_links sweep");
    end
    drain_and_check("two_links");
  endtask

  // ==========================================================================
  // Run: core_reset
  // ==========================================================================
  task automatic test_core_reset();
    bit [31:0] value;
    bit        slverr;
    bit [31:0] max_cells;

    reg_write(REG_TIMEOUT, 0);
    generator(1, 6);
    ready_mode    = READY_RANDOM;
    ready_percent = 80;
    run_cycles(1500 + rng.range(0, 17));

    // Core reset alone; the partners keep the credits that they hold
    core_reset(0);
    apb_first_cycle(1, REG_MAX_CELLS, 100, value, slverr);
    max_cells = slverr ? MAX_CELLS_RESET : 100;
    if (!slverr) model.max_cells = 100;

    // Limits of 0 stop new credits, so the stale ones meet an empty count
    for (int link = 0; link < LINKS; link++) reg_write(REG_CREDIT_LIMIT + 12'(4 * link), 0);
    gen_on = 1;
    run_cycles(600);
    for (int link = 0; link < LINKS; link++) reg_write(REG_CREDIT_LIMIT + 12'(4 * link), LIMIT_RESET);

    // Packets cut by the dropped headers stay open until they time out
    reg_write(REG_TIMEOUT, 16);
    run_cycles(1500);
    drain_and_check("core reset with stale credits");
    if (model.count_low[CNT_NO_CREDIT0] + model.count_low[CNT_NO_CREDIT1] + model.count_low[CNT_NO_CREDIT2]
        + model.count_low[CNT_NO_CREDIT3] == 0) begin
      error("core_reset: no header arrived without credit after the reset");
    end
    expect_register(REG_MAX_CELLS, max_cells, "write in the first cycle after rst_n");

    // Core resets with the partners and the traffic manager restarted
    generator(1, 6);
    gen_short_percent = 60;
    for (int round = 0; round < 8; round++) begin
      run_cycles(rng.range(200, 700));
      core_reset(1);
      if (round == 0) begin
        apb_first_cycle(0, REG_ID, 0, value, slverr);
        if (!slverr && value != ID_VALUE) error($sformatf("ID reads %08h in the first cycle after rst_n", value));
      end else begin
        repeat (6) @(negedge pclk);
      end
      reg_write(REG_TIMEOUT, 16);
    end
    run_cycles(1500);
    drain_and_check("core reset restarted");
  endtask

  // ==========================================================================
  // Run: apb_reset
  // ==========================================================================
  task automatic check_core_registers(bit [31:0] timeout, string what);
    expect_register(REG_TIMEOUT, timeout, what);
    expect_register(REG_MAX_CELLS, 100, what);
    expect_register(REG_CREDIT_LIMIT + 8, 12, what);
  endtask

  task automatic test_apb_reset();
    bit [31:0] value;
    bit [31:0] again;
    bit [31:0] timeout;
    bit [31:0] wanted;
    bit        slverr;
    bit        aborted;
    int        transfer;
    longint    start;

    reg_write(REG_TIMEOUT, 32'h300);
    reg_write(REG_MAX_CELLS, 100);
    reg_write(REG_CREDIT_LIMIT + 8, 12);
    timeout = 32'h300;
    generator(1, 6);
    ready_mode    = READY_RANDOM;
    ready_percent = 80;
    run_cycles(500);

    // presetn alone with the port idle
    apb_reset();
    apb_access(0, REG_ID, 0, value, slverr, aborted, 1);
    if (slverr || aborted || value != ID_VALUE) error($sformatf("ID read in the first cycle after presetn: pslverr %0d, prdata %08h", slverr, value));
    check_core_registers(timeout, "after presetn");

    // Length of a write, in pclk cycles
    start = cycle;
    reg_write(REG_TIMEOUT, timeout);
    transfer = int'(real'(cycle - start) * clk_period_ns / PCLK_PERIOD_NS) + 2;

    // presetn in each cycle of a write and of a read
    for (int offset = 0; offset <= transfer + 6; offset++) begin
      wanted = 32'h301 + offset;
      fork
        apb_access(1, REG_TIMEOUT, wanted, value, slverr, aborted);
        begin
          @(negedge pclk);
          repeat (offset) @(negedge pclk);
          #2;
          presetn = 1'b0;
          hold_apb_reset(APB_RESET_CYCLES - 1);
        end
      join
      if (!aborted && slverr) error($sformatf("write of TIMEOUT ended with pslverr ahead of presetn at cycle %0d", offset));
      apb_access(0, REG_TIMEOUT, 0, value, slverr, aborted, 1);
      if (slverr || aborted) error($sformatf("presetn at cycle %0d of a write: the first access after it ended with pslverr", offset));
      if (!slverr && value != timeout && value != wanted) begin
        error($sformatf("presetn at cycle %0d of a write: TIMEOUT reads %08h, neither %08h nor %08h", offset, value, timeout, wanted));
      end
      repeat (20) @(negedge pclk);
      reg_read(REG_TIMEOUT, again);
      if (again != timeout && again != wanted) begin
        error($sformatf("presetn at cycle %0d of a write: TIMEOUT settles at %08h, neither %08h nor %08h", offset, again, timeout, wanted));
      end
      if (!slverr && again != value) error($sformatf("presetn at cycle %0d of a write: TIMEOUT changed from %08h to %08h", offset, value, again));
      timeout = again;
      model.timeout_units = timeout_stored(timeout);

      fork
        apb_access(0, REG_CELLS_IN, 0, value, slverr, aborted);
        begin
          @(negedge pclk);
          repeat (offset) @(negedge pclk);
          #2;
          presetn = 1'b0;
          hold_apb_reset(APB_RESET_CYCLES - 1);
        end
      join
      apb_access(0, REG_ID, 0, value, slverr, aborted, 1);
      if (slverr || aborted || value != ID_VALUE) error($sformatf("presetn at cycle %0d of a read: ID read after it gave pslverr %0d, prdata %08h", offset, slverr, value));
      expect_register(REG_ID, ID_VALUE, "after presetn in a read");
    end
    check_core_registers(timeout, "after presetn in transfers");
    drain_and_check("apb_reset");
  endtask

  // ==========================================================================
  // Run: both_resets
  // ==========================================================================
  task automatic test_both_resets();
    bit [31:0] value;
    bit        slverr;

    generator(1, 6);
    ready_mode    = READY_RANDOM;
    ready_percent = 75;
    run_cycles(1200 + rng.range(0, 17));
    both_resets();
    apb_first_cycle(0, REG_TIMEOUT, 0, value, slverr);
    if (!slverr && value != TIMEOUT_RESET) error($sformatf("TIMEOUT reads %08h in the first cycle after both resets", value));
    gen_on = 1;
    run_cycles(1500);
    expect_register(REG_TIMEOUT, TIMEOUT_RESET, "after both resets");
    expect_register(REG_MAX_CELLS, MAX_CELLS_RESET, "after both resets");
    drain_and_check("both_resets");
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================
  task automatic write_expect(bit [11:0] address, bit [31:0] value, bit [31:0] stored);
    reg_write(address, value);
    expect_register(address, stored, $sformatf("after writing %08h", value));
  endtask

  task automatic test_registers();
    bit [11:0] unmapped[15] = '{12'h004, 12'h008, 12'h00C, 12'h028, 12'h02C, 12'h038, 12'h03C,
                                12'h078, 12'h07C, 12'h080, 12'h100, 12'h820, 12'hFFC, 12'h021, 12'h012};
    bit [11:0] read_only[8] = '{REG_ID, REG_FREE_CELLS, REG_CQ_FREE, REG_CRC_ERRORS, REG_NO_CREDIT + 8,
                                REG_CELLS_IN, REG_TIMEOUTS, REG_PKTS_DISCARDED};
    bit [31:0] value;
    bit [31:0] previous;
    bit        slverr;
    bit        aborted;
    cell_list_t list;

    // Reset values
    expect_register(REG_ID, ID_VALUE, "reset value");
    for (int link = 0; link < LINKS; link++) expect_register(REG_CREDIT_LIMIT + 12'(4 * link), LIMIT_RESET, "reset value");
    expect_register(REG_TIMEOUT, TIMEOUT_RESET, "reset value");
    expect_register(REG_MAX_CELLS, MAX_CELLS_RESET, "reset value");
    expect_register(REG_FREE_CELLS, {4{8'(BANK_CELLS)}}, "reset value");
    expect_register(REG_CQ_FREE, 32'h4040_4040, "reset value");
    for (int index = 0; index < int'(CNT_TOTAL); index++) expect_register(counter_address(counter_e'(index)), 0, "reset value");

    // Read and write, with the clamps
    for (int link = 0; link < LINKS; link++) begin
      write_expect(REG_CREDIT_LIMIT + 12'(4 * link), 32'hFFFF_FFF0 | (link + 3), link + 3);
      write_expect(REG_CREDIT_LIMIT + 12'(4 * link), 32'h5A5A_5A5F, 32'hF);
      write_expect(REG_CREDIT_LIMIT + 12'(4 * link), 0, 0);
      write_expect(REG_CREDIT_LIMIT + 12'(4 * link), LIMIT_RESET, LIMIT_RESET);
    end
    write_expect(REG_TIMEOUT, 0, 0);
    write_expect(REG_TIMEOUT, 1, 16);
    write_expect(REG_TIMEOUT, 15, 16);
    write_expect(REG_TIMEOUT, 16, 16);
    write_expect(REG_TIMEOUT, 17, 17);
    write_expect(REG_TIMEOUT, 32'hFFFF, 32'hFFFF);
    write_expect(REG_TIMEOUT, 32'hABCD_1234, 32'h1234);
    write_expect(REG_TIMEOUT, 32'h0007_0005, 16);
    write_expect(REG_MAX_CELLS, 0, 1);
    write_expect(REG_MAX_CELLS, 1, 1);
    write_expect(REG_MAX_CELLS, 32'h1FF, 32'h1FF);
    write_expect(REG_MAX_CELLS, 32'hFFFF_FE00, 1);
    write_expect(REG_MAX_CELLS, 32'h155, 32'h155);
    write_expect(REG_TIMEOUT, 32'h2345, 32'h2345);

    // Unmapped addresses and read-only registers
    foreach (unmapped[index]) begin
      apb_access(0, unmapped[index], 0, value, slverr, aborted);
      if (!slverr || value != 0) error($sformatf("read of unmapped %03h: pslverr %0d, prdata %08h", unmapped[index], slverr, value));
      apb_access(1, unmapped[index], 32'hFFFF_FFFF, value, slverr, aborted);
      if (!slverr) error($sformatf("write of unmapped %03h gave no pslverr", unmapped[index]));
    end
    expect_register(REG_TIMEOUT, 32'h2345, "after unmapped writes");
    expect_register(REG_MAX_CELLS, 32'h155, "after unmapped writes");
    foreach (read_only[index]) begin
      reg_read(read_only[index], previous);
      apb_access(1, read_only[index], ~previous, value, slverr, aborted);
      if (!slverr) error($sformatf("write of read-only %03h gave no pslverr", read_only[index]));
      expect_register(read_only[index], previous, "after a write to a read-only register");
    end

    // Counters see traffic
    reg_write(REG_TIMEOUT, 0);
    reg_write(REG_MAX_CELLS, 8);
    send_packet(0, ctx_of(0, 0), 2, 40);
    list = make_packet(1, ctx_of(1, 1), 2, 63);
    list[1].corrupt = 1;
    push_cells(1, list);
    send_packet(1, ctx_of(1, 1), 1, 4);
    list = make_packet(2, ctx_of(2, 2), 2, 63);
    drop_first(list);
    push_cells(2, list);
    send_packet(3, ctx_of(3, 3), 3, 63);
    drain_and_check("registers traffic");

    // Access while rst_n is low: pslverr and no effect
    @(negedge clk);
    #1;
    rst_n = 1'b0;
    on_core_reset(1);
    repeat (4) @(negedge pclk);
    apb_access(1, REG_TIMEOUT, 32'h1234, value, slverr, aborted);
    if (!slverr) error("write of TIMEOUT with rst_n low gave no pslverr");
    apb_access(0, REG_ID, 0, value, slverr, aborted);
    if (!slverr || value != 0) error($sformatf("read of ID with rst_n low: pslverr %0d, prdata %08h", slverr, value));
    apb_access(1, REG_CREDIT_LIMIT, 32'h3, value, slverr, aborted);
    if (!slverr) error("write of CREDIT_LIMIT0 with rst_n low gave no pslverr");
    @(negedge clk);
    #1;
    rst_n = 1'b1;
    on_core_release();
    run_cycles(64);
    expect_register(REG_TIMEOUT, TIMEOUT_RESET, "after a write with rst_n low");
    expect_register(REG_CREDIT_LIMIT, LIMIT_RESET, "after a write with rst_n low");
    expect_register(REG_MAX_CELLS, MAX_CELLS_RESET, "after rst_n");
    send_packet(0, ctx_of(4, 0), 1, 0);
    drain_and_check("registers");
  endtask

  // ==========================================================================
  // Run: credit_limit
  // ==========================================================================
  task automatic test_credit_limit();
    longint start;
    longint pulses;
    real    ratio;
    int     queued;

    // Limits of 15 on idle links
    for (int link = 1; link < LINKS; link++) reg_write(REG_CREDIT_LIMIT + 12'(4 * link), 15);
    run_cycles(300);
    for (int link = 1; link < LINKS; link++) begin
      if (partner_credits[link] != 15) error($sformatf("link %0d holds %0d credits under a limit of 15", link, partner_credits[link]));
    end

    // The active link keeps its rate
    generator(1, 6, 1);
    gen_links = 4'b0001;
    ready_mode = READY_HIGH;
    run_cycles(100);
    for (int link = 0; link < LINKS; link++) begin
      link_busy[link]  = 0;
      link_words[link] = 0;
    end
    ingress_measure = 1;
    run_cycles(2000);
    ingress_measure = 0;
    ratio = real'(link_words[0]) / real'(link_busy[0]);
    $display("credit_limit: link 0 takes %0.3f words a cycle beside three idle links at limit 15", ratio);
    if (ratio < 0.95) error($sformatf("link 0 fell to %0.3f words a cycle beside three idle links at limit 15", ratio));

    // A limit of 0 gives no credit
    reg_write(REG_CREDIT_LIMIT + 8, 0);
    for (int index = 0; index < 20; index++) send_packet(2, ctx_of(4 * index + 2, index % 4), 1, 63);
    gen_links = 4'b1011;
    start = cycle;
    while (partner_credits[2] > 0 && cycle - start < 2000) @(negedge clk);
    pulses = credit_pulses[2];
    queued = link_queue[2].size();
    run_cycles(1500);
    if (credit_pulses[2] != pulses) error($sformatf("link 2 got %0d credits under a limit of 0", credit_pulses[2] - pulses));
    if (link_queue[2].size() != queued || queued == 0) error($sformatf("link 2 sent cells under a limit of 0 (%0d queued, %0d left)", queued, link_queue[2].size()));
    reg_write(REG_CREDIT_LIMIT + 8, LIMIT_RESET);
    run_cycles(500);
    squeeze_one_bank();
    drain_and_check("credit_limit");
  endtask

  // One-cell packets for every credit held
  task automatic spend_credits(int rounds, bit faults, bit [3:0] cut_links = 4'b0000);
    cell_list_t list;
    int         cells;
    int         sent = 0;
    longint     start = cycle + 2;
    bit         burst;
    burst = faults && (rounds % 2 == 0 || cut_links != 0);
    header_cuts = 4'b0000;
    if (cut_links == 0) begin
      case (rounds % 8)
        0:       cut_links = 4'b1010;
        2:       cut_links = 4'b1100;
        4:       cut_links = 4'b1110;
        default: cut_links = 4'b1101;
      endcase
    end
    for (int link = 0; link < LINKS; link++) begin
      cells = partner_credits[link];
      for (int index = 0; index < cells; index++) begin
        list = make_packet(link, ctx_of((4 * (index + 3 * rounds) + link) % 64, 3 - link), 1,
                           index == cells - 1 ? rng.range(0, 63) : 63);

        // One link a few cycles behind the rest, so that its first row waits
        // both for its late cell and for the rows of the others
        if (index == 0) list[0].not_before = start + (link == rounds % 4 && !burst ? 1 + (rounds / 4) % 3 : 0);
        if (faults && index == 0 && cells > 1 && (rounds + link) % 3 == 0) list[0].cut_after = 5 + 4 * (rounds % 3);

        // Some links cut their first cell at the header and start the next one
        // at once, so the next cell must take over the cut cell's index while
        // the other links' pops wait for the same bank.
        if (burst && index == 0 && cells > 1 && cut_links[link]) begin
          list[0].cut_after  = 1;
          header_cuts[link] = 1;
        end
        if (faults && index == 1 && (rounds + link) % 5 == 1) list[0].corrupt = 1;
        push_cells(link, list);
        sent++;
      end
    end
    wait_links_idle("squeeze");
    if (sent > 0) run_cycles(40);
  endtask

  // Egress held until the buffer is full, then released in short bursts. The
  // links keep to their own banks while they send together, so each packet's
  // cells share a bank, and after a burst the free cells often sit in one
  // bank. Cells sent on all four links then meet there.
  task automatic squeeze_one_bank(bit [3:0] late_links = 4'b0100, bit cut_round = 1, int last_pause = 16);
    bit [31:0] free_cells;
    int        free_bank[4];
    int        richest;
    int        others;
    int        rounds;
    bit        cut_all;
    bit [3:0]  late_left;
    int        late_link;

    stop_generator();
    wait_links_idle("squeeze");
    wait_delivered("squeeze");

    // Fill, and spend the credits left over
    ready_mode = READY_LOW;
    aligned    = 4'hF;
    for (int round = 0; round < (7 * BANK_CELLS) / 128; round++) begin
      for (int link = 0; link < LINKS; link++) send_packet(link, ctx_of(4 * round + link, link), 16, rng.range(0, 63));
    end
    wait_links_idle("squeeze fill");
    run_cycles(40);
    aligned = 4'h0;
    for (int attempt = 0; attempt < 12; attempt++) spend_credits(attempt, 0);

    // Bursts of egress, and four links into one bank. The first round with
    // credits on every link, and two on link 2, begins with the late pointer
    // cells. From the ninth round on, the first round in which every link
    // holds two credits cuts a cell at its header on all four links in the
    // same cycle and ends the phase.
    rounds    = 0;
    cut_all   = 0;
    late_left = late_links;
    for (int burst = 0; burst < 300 && ((cut_round && !cut_all) || late_left != 0); burst++) begin
      ready_mode = READY_HIGH;
      run_cycles(4);
      ready_mode = READY_LOW;
      run_cycles(24);
      reg_read(REG_FREE_CELLS, free_cells);
      richest = 0;
      for (int bank = 0; bank < 4; bank++) begin
        free_bank[bank] = free_cells[8*bank +: 8];
        if (free_bank[bank] > free_bank[richest]) richest = bank;
      end
      others = free_bank[0] + free_bank[1] + free_bank[2] + free_bank[3] - free_bank[richest];
      if (others > 3) spend_credits(burst + 40, 0);
      if (free_bank[richest] < 8 || others > 0) continue;

      run_cycles(20);
      if (trace) $display("cycle %0d: squeeze round %0d, credits %0d %0d %0d %0d", cycle, rounds,
                          partner_credits[0], partner_credits[1], partner_credits[2], partner_credits[3]);
      late_link = 0;
      while (late_link < LINKS - 1 && !late_left[late_link]) late_link++;
      if (late_left != 0 && partner_credits[0] > 0 && partner_credits[1] > 0 && partner_credits[2] > 0
          && partner_credits[3] > 0 && partner_credits[late_link] > 1) begin
        late_pointer_round(late_link, last_pause);
        late_left[late_link] = 0;
      end
      cut_all = cut_round && rounds >= 8 && partner_credits[0] > 1 && partner_credits[1] > 1 && partner_credits[2] > 1
                && partner_credits[3] > 1;
      spend_credits(rounds, 1, cut_all ? 4'b1111 : 4'b0000);
      if (cut_all && header_cuts != 4'b1111) error($sformatf("bench: the four-link round cut only links %b", header_cuts));
      for (int attempt = 0; attempt < 8; attempt++) begin
        run_cycles(60);
        if (partner_credits[0] + partner_credits[1] + partner_credits[2] + partner_credits[3] == 0) break;
        spend_credits(rounds + 16 * attempt + 20, 0);
      end
      rounds++;
    end
    $display("%s: %0d rounds of four links into one bank", test_name, rounds);
    if (rounds == 0) error("squeeze: the free cells never gathered in one bank");
    if (cut_round && !cut_all) error("squeeze: no round cut cells on all four links at once");
    if (late_left != 0) error($sformatf("squeeze: no round held credits for the late pointer cells of links %b", late_left));
    aligned    = 4'h0;
    ready_mode = READY_HIGH;
  endtask

  // Four cells into the one bank with free cells, all headers in one cycle.
  // The late link gets its index last, three cycles after its header, and its
  // first row then loses the bank to rows of the two links after it, whose
  // words pause after the header. Its second row arrives while the first
  // still waits, with its index known. A cell of the late link alone goes
  // first, so that it is last in both round-robins of that bank. With a short
  // last pause the third link's rows take the bank too, and the head row
  // still waits in the cycle after the spare row arrives.
  task automatic late_pointer_round(int late_link = 2, int last_pause = 16);
    int         pause[4] = '{0, 2, 3, 16};
    cell_list_t list;

    pause[3] = last_pause;

    send_packet(late_link, ctx_of(48 + late_link, 1), 1, 63);
    wait_links_idle("late pointer");
    run_cycles(30);

    aligned = 4'hF;
    for (int link = 0; link < LINKS; link++) begin
      list = make_packet(link, ctx_of(52 + link, 1), 1, 63);
      list[0].header_pause = pause[(link - late_link + LINKS) % LINKS];
      push_cells(link, list);
    end
    wait_links_idle("late pointer");
    run_cycles(40);
    aligned = 4'h0;
  endtask

  // ==========================================================================
  // Run: spare_rows
  // ==========================================================================
  // Every link in turn is the late link of a round into one bank, so that
  // each receive port holds a row in its spare slot while the head waits.
  task automatic test_spare_rows();
    reg_write(REG_TIMEOUT, 0);
    squeeze_one_bank(4'hF, 0, 4);
    drain_and_check("spare_rows");
  endtask

  // ==========================================================================
  // Run: free_list
  // ==========================================================================
  // One-cell packets on two links leave each bank all free between its cells,
  // while its tail moves on by one with each cell.
  task automatic trickle(int cells);
    for (int index = 0; index < cells; index++) begin
      int link = 2 * (index % 2) + (index / 64) % 2;
      send_packet(link, ctx_of(4 * rng.range(0, 15) + link, rng.range(0, 3)), 1, rng.range(0, 15));
      wait_links_idle("trickle");
      wait_delivered("trickle");
      run_cycles(8);
    end
  endtask

  // A backlog of one-beat packets is released while every link cuts a cell
  // every four cycles, so that drops meet the walker's frees in one bank.
  task automatic drop_round(int round);
    cell_list_t list;
    int         credits;
    longint     start;

    ready_mode = READY_LOW;
    aligned    = 4'hF;
    for (int index = 0; index < 16; index++) begin
      for (int link = 0; link < LINKS; link++) begin
        send_packet(link, ctx_of(4 * ((index + round) % 16) + link, link), 1, rng.range(0, 15));
      end
    end
    wait_links_idle("drop round");
    aligned = 4'h0;
    run_cycles(40);

    start = cycle;
    for (int link = 0; link < LINKS; link++) begin
      credits = partner_credits[link];
      for (int index = 0; index < credits; index++) begin
        list = make_packet(link, ctx_of(4 * rng.range(0, 15) + link, rng.range(0, 3)), 1, rng.range(0, 63));
        if (index < credits - 1) list[0].cut_after = 2 + (index + round + link) % 4;
        else list[0].not_before = start + 6 * credits + 40;
        push_cells(link, list);
      end
    end
    ready_mode = READY_HIGH;
    wait_links_idle("drop round");
  endtask

  // Egress held until every cell of the buffer is allocated. An index that
  // the free lists hold twice then has two owners at once.
  task automatic fill_whole_buffer(string what);
    bit [31:0] free_cells;
    longint    start;

    ready_mode = READY_LOW;
    for (int packet = 0; packet < 7; packet++) begin
      for (int link = 0; link < LINKS; link++) send_packet(link, ctx_of(4 * packet + link, link), 16, rng.range(0, 63));
    end
    start = cycle;
    forever begin
      @(negedge clk);
      if (credit_wait[0] > 200 && credit_wait[1] > 200 && credit_wait[2] > 200 && credit_wait[3] > 200) break;
      if (cycle - start > WAIT_LIMIT) begin
        error($sformatf("%s: the links never ran out of credits with egress held", what));
        break;
      end
    end
    reg_read(REG_FREE_CELLS, free_cells);
    if (free_cells != 0) error($sformatf("%s: credits stopped with FREE_CELLS at %08h", what, free_cells));
    ready_mode = READY_HIGH;
    wait_links_idle(what);
    wait_delivered(what);
  endtask

  task automatic test_free_list();
    reg_write(REG_TIMEOUT, 0);
    for (int link = 0; link < LINKS; link++) reg_write(REG_CREDIT_LIMIT + 12'(4 * link), 15);
    // Lone cells between rounds move the tails, so that each round's double
    // pushes start at other slots and both parities.
    for (int round = 0; round < 30; round++) begin
      trickle(1 + round % 3);
      drop_round(round);
    end
    trickle(448);
    fill_whole_buffer("free_list");
    drain_and_check("free_list");
  endtask

  // ==========================================================================
  // Run: mixed
  // ==========================================================================
  task automatic test_mixed();
    reg_write(REG_TIMEOUT, 16);
    reg_write(REG_MAX_CELLS, rng.range(6, 12));
    generator(1, 12, 3);
    gen_fault_percent   = 20;
    gen_abandon_percent = 3;
    for (int phase = 0; phase < 12; phase++) begin
      case (rng.range(0, 3))
        0: ready_mode = READY_HIGH;
        1: begin
             ready_mode    = READY_RANDOM;
             ready_percent = rng.range(10, 95);
           end
        2: ready_mode = READY_LOW;
        default: begin
             ready_mode    = READY_RANDOM;
             ready_percent = 50;
           end
      endcase
      gap_percent = rng.range(0, 3) == 0 ? rng.range(1, 20) : 0;
      run_cycles(rng.range(200, 700));
    end
    gap_percent = 0;
    drain_and_check("mixed");
  endtask

  // ==========================================================================
  // Run list
  // ==========================================================================
  function automatic void split_names(string text, ref string names[$]);
    int start = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text[index] == ",") begin
        names.push_back(text.substr(start, index - 1));
        start = index + 1;
      end
    end
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload":     test_workload();
      "random_ready": test_random_ready();
      "errors":       test_errors();
      "timeout":      test_timeout();
      "ring_full":    test_ring_full();
      "two_links":    test_two_links();
      "core_reset":   test_core_reset();
      "apb_reset":    test_apb_reset();
      "both_resets":  test_both_resets();
      "registers":    test_registers();
      "credit_limit": test_credit_limit();
      "mixed":        test_mixed();
      "free_list":    test_free_list();
      "spare_rows":   test_spare_rows();
      default:        error($sformatf("no run is named %s", name));
    endcase
  endtask

  // The buffer is idle after a run, and both resets start the next from
  // the reset values.
  task automatic restart_run();
    aligned     = 4'h0;
    gap_percent = 0;
    ready_mode  = READY_HIGH;
    gen_on      = 0;
    both_resets();
    for (int index = 0; index < CONTEXTS; index++) abandoned[index] = 0;
    run_cycles(40);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    cycle                = 0;
    failures             = 0;
    tbase                = 0;
    tbase_stall          = 0;
    rst_n                = 1'b0;
    presetn              = 1'b0;
    fab_valid            = '0;
    fab_first            = '0;
    fab_data             = '0;
    eg_tready            = 1'b1;
    scan_en              = 1'b0;
    test_mode            = 1'b0;
    scan_in              = '0;
    monitor_on           = 0;
    gen_on               = 0;
    gen_links            = 4'h0;
    gen_interleave       = 1;
    gap_percent          = 0;
    aligned              = 4'h0;
    header_block_until   = 0;
    last_core_reset      = -1;
    release_cycle        = -1;
    ingress_measure      = 0;
    ready_mode           = READY_HIGH;
    ready_percent        = 100;
    last_ready_low       = 0;
    delivered_total      = 0;
    beats_total          = 0;
    latency_max          = 0;
    latency_samples      = 0;
    last_egress_activity = 0;
    drain_measure        = 0;
    drain_old_left       = 0;
    drain_first_beat     = 0;
    drain_last_beat      = 0;
    drain_beats          = 0;
    prev_data            = '0;
    prev_keep            = '0;
    prev_last            = 1'b0;
    prev_user            = '0;
    apb_idle();
    apb_paddr            = '0;
    apb_pwdata           = '0;
    for (int link = 0; link < LINKS; link++) begin
      link_cell[link]       = null;
      link_word[link]       = 0;
      partner_credits[link] = 0;
      credit_pulses[link]   = 0;
      credit_wait[link]     = 0;
      credit_wait_max[link] = 0;
      link_busy[link]       = 0;
      link_words[link]      = 0;
      link_queue[link].delete();
      for (int slot = 0; slot < 3; slot++) gen_pending[3 * link + slot] = new();
    end
    for (int index = 0; index < CONTEXTS; index++) begin
      ctx_inflight[index] = 0;
      fabric_seq[index]   = 8'(index * 37);
      abandoned[index]    = 0;
    end

    test_name = "workload";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    rng   = new(64'(seed));
    model = new();
    if (crc32_text("123456789") != 32'hCBF4_3926) error("the bench's CRC-32 fails its check value");

    // The simulator applies an asynchronous reset only at its edge, where silicon applies its level.
    // The resets therefore fall once before the first clock edge, through the test-mode bypass of the
    // reset synchronizers, so that every flop of every level is reset at once from any start state.
    test_mode = 1'b1;
    rst_n     = 1'b1;
    presetn   = 1'b1;
    #0.001;
    rst_n     = 1'b0;
    presetn   = 1'b0;
    #0.001;
    test_mode = 1'b0;

    // Several runs named with commas follow each other, with both resets between
    split_names(test_name, test_names);
    start_run();
    foreach (test_names[index]) begin
      if (index > 0) restart_run();
      test_name = test_names[index];
      run_test(test_name);
    end
    test_name = test_names.size() == 1 ? test_names[0] : "(chained)";

    $display("%s: %0d packets and %0d beats delivered in %0d cycles", test_name, delivered_total, beats_total, cycle);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, failures);
    $finish;
  end

endmodule
