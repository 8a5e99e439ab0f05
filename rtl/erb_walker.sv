// ============================================================================
// erb_walker.sv : packet scheduler, chain walk and cell frees
// ============================================================================
module erb_walker
  import erb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Completion queue
  input  logic [3:0][6:0]       cq_avail,
  output logic                  cq_rd_valid,
  output logic [1:0]            cq_rd_class,
  input  logic                  cq_rd_entry_valid,
  input  cq_entry_t             cq_rd_entry,

  // Bank reads
  output logic [NUM_BANKS-1:0]  rd_valid,
  output logic [8:0]            rd_addr,

  // Next pointers
  output logic [NUM_BANKS-1:0]  np_valid,
  output logic [CELL_W-1:0]     np_cell,
  input  logic [NUM_BANKS-1:0]  np_data_valid,
  input  logic [3:0][8:0]       np_next,
  input  logic [3:0][5:0]       np_bytes,

  // Cell frees
  output logic [NUM_BANKS-1:0]  fr_valid,
  output logic [CELL_W-1:0]     fr_cell,

  // Beats to the egress stage
  output logic                  beat_valid,
  output logic [1:0]            beat_bank,
  output logic [3:0]            beat_last_byte,
  output logic                  beat_last,
  output logic [CTX_W-1:0]      beat_user,
  input  logic                  beat_credit,

  // Events
  output logic                  ev_pkt_out,
  output logic                  ev_pkt_discard
);

  localparam int PREFETCH_DEPTH = 4;
  localparam int EGRESS_CREDITS = 8;
  localparam int URGENT_WAIT    = 3;

  typedef struct packed {
    logic [PTR_W-1:0]   head;
    logic [5:0]         head_bytes;
    logic [COUNT_W-1:0] count_m1;
    logic [CTX_W-1:0]   user;
    logic               discard;
  } packet_t;

  typedef enum logic [1:0] {
    STREAM_IDLE,
    STREAM_CELL,
    STREAM_WAIT
  } stream_state_t;

  // --------------------------------------------------------------------------
  // Class scheduler
  // --------------------------------------------------------------------------
  logic [3:0] class_ready;
  logic [1:0] grant_class;
  logic       request;
  logic [2:0] slots_used;
  logic       pop;

  // The queue counts a read one cycle after it is issued, so the read in the
  // output register is taken off its class here to avoid reading an empty ring.
  for (genvar k = 0; k < NUM_CLASSES; k++) begin : g_class
    logic own_read;

    assign own_read       = cq_rd_valid & (cq_rd_class == 2'(k));
    assign class_ready[k] = cq_avail[k] > {6'd0, own_read};
  end

  // Round-robin after the class read last
  always_comb begin
    grant_class = cq_rd_class;
    for (int step = NUM_CLASSES; step >= 1; step--) begin
      if (class_ready[2'(cq_rd_class + 2'(step))]) begin
        grant_class = 2'(cq_rd_class + 2'(step));
      end
    end
  end

  // A slot of the prefetch FIFO is held from the read until the entry leaves
  assign request = (|class_ready) & ((slots_used != 3'(PREFETCH_DEPTH)) | pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cq_rd_valid <= 1'b0;
      cq_rd_class <= 2'd3;
      slots_used  <= 3'd0;
    end else begin
      cq_rd_valid <= request;
      if (request) begin
        cq_rd_class <= grant_class;
      end
      slots_used <= slots_used + 3'(request) - 3'(pop);
    end
  end

  // --------------------------------------------------------------------------
  // Completion prefetch
  // --------------------------------------------------------------------------
  logic       read_valid_d1;
  logic       read_valid_d2;
  logic [1:0] read_class_d1;
  logic [1:0] read_class_d2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_d1 <= 1'b0;
      read_valid_d2 <= 1'b0;
      read_class_d1 <= 2'd0;
      read_class_d2 <= 2'd0;
    end else begin
      read_valid_d1 <= cq_rd_valid;
      read_valid_d2 <= read_valid_d1;
      read_class_d1 <= cq_rd_class;
      read_class_d2 <= read_class_d1;
    end
  end

  packet_t    arriving;
  packet_t    prefetch_mem [PREFETCH_DEPTH];
  logic [1:0] prefetch_wr_ptr;
  logic [1:0] prefetch_rd_ptr;
  logic [2:0] prefetch_count;
  packet_t    head;
  logic       head_valid;

  assign arriving.head       = cq_rd_entry.head;
  assign arriving.head_bytes = cq_rd_entry.head_bytes;
  assign arriving.count_m1   = cq_rd_entry.count_m1;
  assign arriving.user       = {read_class_d2, cq_rd_entry.source};
  assign arriving.discard    = cq_rd_entry.discard;

  for (genvar slot = 0; slot < PREFETCH_DEPTH; slot++) begin : g_prefetch
    logic    slot_clk;
    packet_t slot_q;

    erb_clock_gate u_gate (
      .clk         (clk),
      .enable      (cq_rd_entry_valid && (prefetch_wr_ptr == 2'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= arriving;
    end

    assign prefetch_mem[slot] = slot_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_wr_ptr <= 2'd0;
      prefetch_rd_ptr <= 2'd0;
      prefetch_count  <= 3'd0;
    end else begin
      if (cq_rd_entry_valid) begin
        prefetch_wr_ptr <= prefetch_wr_ptr + 2'd1;
      end
      if (pop) begin
        prefetch_rd_ptr <= prefetch_rd_ptr + 2'd1;
      end
      prefetch_count <= prefetch_count + 3'(cq_rd_entry_valid) - 3'(pop);
    end
  end

  assign head       = prefetch_mem[prefetch_rd_ptr];
  assign head_valid = prefetch_count != 3'd0;

  // --------------------------------------------------------------------------
  // Egress credits
  // --------------------------------------------------------------------------
  logic [3:0] credits;
  logic       credit_ok;
  logic       issue;

  // A returning credit is spent in the cycle it arrives, which keeps the
  // credit loop at seven cycles against eight credits.
  assign credit_ok = (credits != 4'd0) | beat_credit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 4'(EGRESS_CREDITS);
    end else begin
      credits <= credits + 4'(beat_credit) - 4'(issue);
    end
  end

  // --------------------------------------------------------------------------
  // Stream state
  // --------------------------------------------------------------------------
  stream_state_t      stream_state;
  logic [PTR_W-1:0]   cell_ptr;
  logic [1:0]         cell_row;
  logic [1:0]         cell_rows_m1;
  logic [3:0]         cell_last_byte;
  logic [COUNT_W-1:0] cell_left;
  logic [CTX_W-1:0]   packet_user;

  logic               link_valid;
  logic [PTR_W-1:0]   link_next;
  logic [5:0]         link_bytes;
  logic [PTR_W-1:0]   returned_next;
  logic [5:0]         returned_bytes;

  logic               discard_urgent;

  // --------------------------------------------------------------------------
  // Row selection
  // --------------------------------------------------------------------------
  logic [PTR_W-1:0]   issue_ptr;
  logic [1:0]         issue_row;
  logic [1:0]         issue_rows_m1;
  logic [3:0]         issue_last_byte;
  logic [COUNT_W-1:0] issue_left;
  logic [CTX_W-1:0]   issue_user;
  logic               issue_ready;
  logic               issue_first_row;
  logic               issue_last_row;
  logic               issue_last_cell;
  logic               stream_np;
  logic               stream_free;
  logic               stream_pop;

  always_comb begin
    issue_ptr       = cell_ptr;
    issue_row       = cell_row + 2'd1;
    issue_rows_m1   = cell_rows_m1;
    issue_last_byte = cell_last_byte;
    issue_left      = cell_left;
    issue_user      = packet_user;
    issue_ready     = 1'b1;
    issue_first_row = 1'b0;
    issue_last_cell = cell_left == 9'd0;

    case (stream_state)
      STREAM_WAIT: begin
        issue_ptr       = link_next;
        issue_row       = 2'd0;
        issue_rows_m1   = link_bytes[5:4];
        issue_last_byte = link_bytes[3:0];
        issue_left      = cell_left - 9'd1;
        issue_ready     = link_valid;
        issue_first_row = 1'b1;
        issue_last_cell = cell_left == 9'd1;
      end
      STREAM_IDLE: begin
        issue_ptr       = head.head;
        issue_row       = 2'd0;
        issue_rows_m1   = head.head_bytes[5:4];
        issue_last_byte = head.head_bytes[3:0];
        issue_left      = head.count_m1;
        issue_user      = head.user;
        issue_ready     = head_valid & ~head.discard;
        issue_first_row = 1'b1;
        issue_last_cell = head.count_m1 == 9'd0;
      end
      default: begin
      end
    endcase
  end

  assign issue           = credit_ok & issue_ready & ~discard_urgent;
  assign issue_last_row  = issue_row == issue_rows_m1;
  assign stream_np       = issue & issue_first_row & ~issue_last_cell;
  assign stream_free     = issue & issue_last_row;
  assign stream_pop      = issue & (stream_state == STREAM_IDLE);

  // The stream state and the row read register load only on an issue.
  logic issue_clk;

  erb_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_state   <= STREAM_IDLE;
      cell_ptr       <= '0;
      cell_row       <= 2'd0;
      cell_rows_m1   <= 2'd0;
      cell_last_byte <= 4'd0;
      cell_left      <= '0;
      packet_user    <= '0;
    end else begin
      cell_ptr       <= issue_ptr;
      cell_row       <= issue_row;
      cell_rows_m1   <= issue_rows_m1;
      cell_last_byte <= issue_last_byte;
      cell_left      <= issue_left;
      packet_user    <= issue_user;
      if (!issue_last_row) begin
        stream_state <= STREAM_CELL;
      end else if (!issue_last_cell) begin
        stream_state <= STREAM_WAIT;
      end else begin
        stream_state <= STREAM_IDLE;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Discard walk
  // --------------------------------------------------------------------------
  logic               discard_busy;
  logic               discard_ptr_valid;
  logic [PTR_W-1:0]   discard_ptr;
  logic [COUNT_W-1:0] discard_left;
  logic [1:0]         discard_wait;
  logic               discard_ready;
  logic               discard_last;
  logic               discard_go;
  logic               discard_np;
  logic               discard_pop;
  logic               discard_capture;

  assign discard_ready = discard_busy & discard_ptr_valid;
  assign discard_last  = discard_left == 9'd0;
  assign discard_go    = discard_ready & ~stream_free & (discard_last | ~stream_np);
  assign discard_np    = discard_go & ~discard_last;
  assign discard_pop   = ~discard_busy & head_valid & head.discard;

  // Back-to-back one-row cells can hold the free port for ever. After three
  // blocked cycles the stream gives up one cycle so that the walk moves on.
  assign discard_urgent = discard_ready & (discard_wait == 2'(URGENT_WAIT));

  assign pop = stream_pop | discard_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_busy      <= 1'b0;
      discard_ptr_valid <= 1'b0;
      discard_wait      <= 2'd0;
    end else begin
      if (discard_pop) begin
        discard_busy      <= 1'b1;
        discard_ptr_valid <= 1'b1;
      end else if (discard_capture) begin
        discard_ptr_valid <= 1'b1;
      end else if (discard_go) begin
        discard_ptr_valid <= 1'b0;
        if (discard_last) begin
          discard_busy <= 1'b0;
        end
      end

      if (discard_ready & ~discard_go) begin
        discard_wait <= discard_wait + 2'd1;
      end else begin
        discard_wait <= 2'd0;
      end
    end
  end

  // Walk position
  logic discard_clk;

  erb_clock_gate u_discard_gate (
    .clk         (clk),
    .enable      (discard_pop | discard_capture),
    .test_enable (scan_en),
    .gated_clk   (discard_clk)
  );

  always_ff @(posedge discard_clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_ptr  <= '0;
      discard_left <= '0;
    end else if (discard_pop) begin
      discard_ptr  <= head.head;
      discard_left <= head.count_m1;
    end else begin
      discard_ptr  <= returned_next;
      discard_left <= discard_left - 9'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Next-pointer requests and capture
  // --------------------------------------------------------------------------
  logic [1:0] np_bank;
  logic       np_kind;
  logic       np_valid_d1;
  logic       np_valid_d2;
  logic       np_kind_d1;
  logic       np_kind_d2;
  logic [1:0] np_bank_d1;
  logic [1:0] np_bank_d2;
  logic       stream_capture;
  logic       np_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      np_valid <= 4'd0;
    end else begin
      np_valid <= 4'd0;
      if (stream_np) begin
        np_valid[issue_ptr[8:7]] <= 1'b1;
      end else if (discard_np) begin
        np_valid[discard_ptr[8:7]] <= 1'b1;
      end
    end
  end

  erb_clock_gate u_np_gate (
    .clk         (clk),
    .enable      (stream_np | discard_np),
    .test_enable (scan_en),
    .gated_clk   (np_clk)
  );

  always_ff @(posedge np_clk or negedge rst_n) begin
    if (!rst_n) begin
      np_cell <= '0;
      np_bank <= 2'd0;
      np_kind <= 1'b0;
    end else if (stream_np) begin
      np_cell <= issue_ptr[6:0];
      np_bank <= issue_ptr[8:7];
      np_kind <= 1'b0;
    end else begin
      np_cell <= discard_ptr[6:0];
      np_bank <= discard_ptr[8:7];
      np_kind <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      np_valid_d1 <= 1'b0;
      np_valid_d2 <= 1'b0;
      np_kind_d1  <= 1'b0;
      np_kind_d2  <= 1'b0;
      np_bank_d1  <= 2'd0;
      np_bank_d2  <= 2'd0;
    end else begin
      np_valid_d1 <= |np_valid;
      np_valid_d2 <= np_valid_d1;
      np_kind_d1  <= np_kind;
      np_kind_d2  <= np_kind_d1;
      np_bank_d1  <= np_bank;
      np_bank_d2  <= np_bank_d1;
    end
  end

  assign returned_next   = np_next[np_bank_d2];
  assign returned_bytes  = np_bytes[np_bank_d2];
  assign stream_capture  = np_valid_d2 & ~np_kind_d2;
  assign discard_capture = np_valid_d2 & np_kind_d2;

  // Stream capture register
  logic link_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else if (stream_capture) begin
      link_valid <= 1'b1;
    end else if (issue & (stream_state == STREAM_WAIT)) begin
      link_valid <= 1'b0;
    end
  end

  erb_clock_gate u_link_gate (
    .clk         (clk),
    .enable      (stream_capture),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  always_ff @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_next  <= '0;
      link_bytes <= 6'd0;
    end else begin
      link_next  <= returned_next;
      link_bytes <= returned_bytes;
    end
  end

  // --------------------------------------------------------------------------
  // Row reads and beats
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid   <= 4'd0;
      beat_valid <= 1'b0;
      ev_pkt_out <= 1'b0;
    end else begin
      rd_valid   <= 4'd0;
      beat_valid <= issue;
      ev_pkt_out <= issue & issue_last_row & issue_last_cell;
      if (issue) begin
        rd_valid[issue_ptr[8:7]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_addr        <= '0;
      beat_bank      <= 2'd0;
      beat_last_byte <= 4'd0;
      beat_last      <= 1'b0;
      beat_user      <= '0;
    end else begin
      rd_addr        <= {issue_ptr[6:0], issue_row};
      beat_bank      <= issue_ptr[8:7];
      beat_last_byte <= issue_last_row ? issue_last_byte : 4'hF;
      beat_last      <= issue_last_row & issue_last_cell;
      beat_user      <= issue_user;
    end
  end

  // --------------------------------------------------------------------------
  // Cell frees
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fr_valid       <= 4'd0;
      fr_cell        <= '0;
      ev_pkt_discard <= 1'b0;
    end else begin
      fr_valid       <= 4'd0;
      ev_pkt_discard <= discard_go & discard_last;
      if (stream_free) begin
        fr_valid[issue_ptr[8:7]] <= 1'b1;
        fr_cell                  <= issue_ptr[6:0];
      end else if (discard_go) begin
        fr_valid[discard_ptr[8:7]] <= 1'b1;
        fr_cell                    <= discard_ptr[6:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // The checks sample rst_n on the clock, which the lint rule on mixed reset
  // use would report against the asynchronous flops above.
  /* verilator lint_off SYNCASYNCNET */
  a_credit_floor : assert property (@(posedge clk) disable iff (!rst_n)
    !issue || credit_ok);

  a_credit_ceiling : assert property (@(posedge clk) disable iff (!rst_n)
    credits <= 4'(EGRESS_CREDITS) && !(beat_credit && credits == 4'(EGRESS_CREDITS)));

  a_prefetch_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !cq_rd_entry_valid || prefetch_count != 3'(PREFETCH_DEPTH));

  a_prefetch_entry : assert property (@(posedge clk) disable iff (!rst_n)
    cq_rd_entry_valid == read_valid_d2);

  a_one_free : assert property (@(posedge clk) disable iff (!rst_n)
    !(stream_free && discard_go) && $onehot0(fr_valid));

  a_one_next_pointer : assert property (@(posedge clk) disable iff (!rst_n)
    !(stream_np && discard_np) && $onehot0(np_valid));

  a_next_pointer_return : assert property (@(posedge clk) disable iff (!rst_n)
    np_data_valid == (np_valid_d2 ? 4'(1 << np_bank_d2) : 4'd0));

  a_capture_consumed : assert property (@(posedge clk) disable iff (!rst_n)
    !stream_capture || !link_valid);
  /* verilator lint_on SYNCASYNCNET */

endmodule
