// ============================================================================
// erb_append.sv : append engine, context table and timeout scanner
// ============================================================================
module erb_append
  import erb_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // Context prefetch
  input  logic [NUM_LINKS-1:0]              pf_valid,
  input  logic [NUM_LINKS-1:0][CTX_W-1:0]   pf_ctx,

  // Append requests
  input  logic [NUM_LINKS-1:0]              app_valid,
  input  logic [NUM_LINKS-1:0][CTX_W-1:0]   app_ctx,
  input  logic [NUM_LINKS-1:0][PTR_W-1:0]   app_ptr,
  input  logic [NUM_LINKS-1:0]              app_sop,
  input  logic [NUM_LINKS-1:0]              app_eop,
  input  logic [NUM_LINKS-1:0][5:0]         app_bytes,
  input  logic [NUM_LINKS-1:0][7:0]         app_seq,
  input  logic [NUM_LINKS-1:0]              app_crc_ok,

  // Settings and status
  input  logic [STAMP_W-1:0]                timeout,
  input  logic [COUNT_W-1:0]                max_cells,
  input  logic                              eg_stall,
  input  logic [NUM_CLASSES-1:0][6:0]       cq_free,
  input  logic [9:0]                        reserved,

  // Link writes and drops
  output logic [NUM_BANKS-1:0]              lk_valid,
  output logic [CELL_W-1:0]                 lk_cell,
  output logic [PTR_W-1:0]                  lk_next,
  output logic [5:0]                        lk_bytes,
  output logic [NUM_BANKS-1:0]              dr_valid,
  output logic [CELL_W-1:0]                 dr_cell,

  // Completion writes
  output logic                              cq_wr_valid,
  output logic [1:0]                        cq_wr_class,
  output cq_entry_t                         cq_wr_entry,

  // Flight accounting and events
  output logic                              inflight_done,
  output logic                              scan_reserve,
  output logic                              ev_cell_in,
  output logic                              ev_closed_drop,
  output logic                              ev_error,
  output logic                              ev_timeout
);

  localparam int CTX_COUNT = 1 << CTX_W;
  localparam int RECORD_W  = $bits(ctx_t);

  // --------------------------------------------------------------------------
  // Time base
  // --------------------------------------------------------------------------
  logic [7:0]         tick_q;
  logic [STAMP_W-1:0] now_q;
  logic               time_clk;

  erb_clock_gate u_time_gate (
    .clk         (clk),
    .enable      (!eg_stall),
    .test_enable (scan_en),
    .gated_clk   (time_clk)
  );

  always_ff @(posedge time_clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_q <= '0;
      now_q  <= '0;
    end else begin
      {now_q, tick_q} <= {now_q, tick_q} + 1'b1;
    end
  end

  // Length limit
  // An append is over the limit once the old count_m1 reaches max_cells - 1,
  // so the subtraction is registered to keep it off the grant path.
  logic [COUNT_W-1:0] count_limit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_limit_q <= '0;
    end else begin
      count_limit_q <= max_cells - 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Context write register
  // --------------------------------------------------------------------------
  // This register drives the SRAM write ports, the valid bits and the broadcast
  // to every copy, all from the same flops.
  logic             ctx_wr_q;
  logic [CTX_W-1:0] ctx_wr_ctx_q;
  logic             ctx_wr_open_q;
  ctx_t             ctx_wr_record_q;
  logic [63:0]      ctx_wr_word;

  assign ctx_wr_word = {{(64 - RECORD_W){1'b0}}, ctx_wr_record_q};

  // --------------------------------------------------------------------------
  // Prefetch requests
  // --------------------------------------------------------------------------
  logic [NUM_LINKS-1:0]            pend_q;
  logic [NUM_LINKS-1:0][CTX_W-1:0] pend_ctx_q;
  logic [NUM_LINKS-1:0]            slot_start;

  for (genvar port = 0; port < NUM_LINKS; port++) begin : g_pend
    logic             ctx_clk;
    logic [CTX_W-1:0] ctx_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pend_q[port] <= 1'b0;
      end else if (pf_valid[port]) begin
        pend_q[port] <= 1'b1;
      end else if (slot_start[port]) begin
        pend_q[port] <= 1'b0;
      end
    end

    erb_clock_gate u_ctx_gate (
      .clk         (clk),
      .enable      (pf_valid[port]),
      .test_enable (scan_en),
      .gated_clk   (ctx_clk)
    );

    always_ff @(posedge ctx_clk or negedge rst_n) begin
      if (!rst_n) begin
        ctx_q <= '0;
      end else begin
        ctx_q <= pf_ctx[port];
      end
    end

    assign pend_ctx_q[port] = ctx_q;
  end

  // --------------------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------------------
  // A port's next prefetch waits while its own append still waits for a grant,
  // because the port's copy is also the context of that request.
  logic [NUM_LINKS-1:0]            req_wait_q;
  logic [NUM_LINKS-1:0]            req_crc_ok_q;
  logic [NUM_LINKS-1:0]            slot_reading;
  logic [NUM_LINKS-1:0]            pf_eligible;
  logic                            scan_start;
  logic [CTX_W-1:0]                scan_next_q;
  logic                            scan_idle_state;
  logic                            rd_en_q;
  logic [CTX_W-1:0]                rd_ctx_q;
  logic [CTX_W-1:0]                rd_ctx_next;

  assign pf_eligible = pend_q & ~slot_reading & ~(req_wait_q & req_crc_ok_q);

  always_comb begin
    slot_start  = '0;
    rd_ctx_next = scan_next_q;
    for (int port = NUM_LINKS - 1; port >= 0; port--) begin
      if (pf_eligible[port]) begin
        slot_start        = '0;
        slot_start[port]  = 1'b1;
        rd_ctx_next       = pend_ctx_q[port];
      end
    end
  end

  assign scan_start = scan_idle_state & ~(|pf_eligible);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en_q  <= 1'b0;
      rd_ctx_q <= '0;
    end else begin
      rd_en_q  <= (|pf_eligible) | scan_start;
      rd_ctx_q <= rd_ctx_next;
    end
  end

  // --------------------------------------------------------------------------
  // Context table
  // --------------------------------------------------------------------------
  logic [31:0] ctx_lo_rd_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] ctx_hi_rd_data;
  /* verilator lint_on UNUSEDSIGNAL */

  erb_sram_2p #(
    .WORDS (CTX_COUNT)
  ) u_ctx_lo (
    .clk     (clk),
    .wr_en   (ctx_wr_q),
    .wr_addr (ctx_wr_ctx_q),
    .wr_data (ctx_wr_word[31:0]),
    .rd_en   (rd_en_q),
    .rd_addr (rd_ctx_q),
    .rd_data (ctx_lo_rd_data)
  );

  erb_sram_2p #(
    .WORDS (CTX_COUNT)
  ) u_ctx_hi (
    .clk     (clk),
    .wr_en   (ctx_wr_q),
    .wr_addr (ctx_wr_ctx_q),
    .wr_data (ctx_wr_word[63:32]),
    .rd_en   (rd_en_q),
    .rd_addr (rd_ctx_q),
    .rd_data (ctx_hi_rd_data)
  );

  // SRAM capture, no logic ahead of the flops
  // The capture loads only in the cycle that a copy will take it, one cycle
  // after the SRAM latched that copy's read.
  logic [NUM_LINKS-1:0] slot_capturing;
  logic                 scan_capturing;
  logic                 capture_clk;
  ctx_t                 ctx_capture_q;

  erb_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      ((|slot_capturing) | scan_capturing),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    ctx_capture_q <= {ctx_hi_rd_data[RECORD_W-33:0], ctx_lo_rd_data};
  end

  // Valid bits
  // They are written from the context write register at the same edge as the
  // SRAM and read through the read address register with the SRAM's timing,
  // so a copy sees both halves of a context from the same instant.
  logic [CTX_COUNT-1:0] ctx_open_q;
  logic                 open_read_q;
  logic                 open_capture_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_open_q <= '0;
    end else if (ctx_wr_q) begin
      ctx_open_q[ctx_wr_ctx_q] <= ctx_wr_open_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_read_q    <= 1'b0;
      open_capture_q <= 1'b0;
    end else begin
      open_read_q    <= ctx_open_q[rd_ctx_q];
      open_capture_q <= open_read_q;
    end
  end

  // --------------------------------------------------------------------------
  // Port copies
  // --------------------------------------------------------------------------
  logic [NUM_LINKS-1:0][CTX_W-1:0] slot_ctx;
  logic [NUM_LINKS-1:0]            slot_loading;
  logic [NUM_LINKS-1:0]            slot_ready;
  logic [NUM_LINKS-1:0]            slot_hit;
  logic [NUM_LINKS-1:0]            slot_open;
  ctx_t [NUM_LINKS-1:0]            slot_record;

  for (genvar port = 0; port < NUM_LINKS; port++) begin : g_slot
    erb_append_copy u_copy (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .start          (slot_start[port]),
      .start_ctx      (pend_ctx_q[port]),
      .capture_open   (open_capture_q),
      .capture_record (ctx_capture_q),
      .bcast_valid    (ctx_wr_q),
      .bcast_ctx      (ctx_wr_ctx_q),
      .bcast_open     (ctx_wr_open_q),
      .bcast_record   (ctx_wr_record_q),
      .ctx            (slot_ctx[port]),
      .reading        (slot_reading[port]),
      .capturing      (slot_capturing[port]),
      .loading        (slot_loading[port]),
      .ready          (slot_ready[port]),
      .hit            (slot_hit[port]),
      .open           (slot_open[port]),
      .record         (slot_record[port])
    );
  end

  // --------------------------------------------------------------------------
  // Append requests (E1)
  // --------------------------------------------------------------------------
  logic [NUM_LINKS-1:0]              port_grant;
  logic [NUM_LINKS-1:0][PTR_W-1:0]   req_ptr_q;
  logic [NUM_LINKS-1:0]              req_sop_q;
  logic [NUM_LINKS-1:0]              req_eop_q;
  logic [NUM_LINKS-1:0][5:0]         req_bytes_q;
  logic [NUM_LINKS-1:0][7:0]         req_seq_q;
  logic [NUM_LINKS-1:0]              req_short_q;

  for (genvar port = 0; port < NUM_LINKS; port++) begin : g_req
    logic             request_clk;
    logic             crc_ok_q;
    logic [PTR_W-1:0] ptr_q;
    logic             sop_q;
    logic             eop_q;
    logic [5:0]       bytes_q;
    logic [7:0]       seq_q;
    logic             short_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        req_wait_q[port] <= 1'b0;
      end else if (app_valid[port]) begin
        req_wait_q[port] <= 1'b1;
      end else if (port_grant[port]) begin
        req_wait_q[port] <= 1'b0;
      end
    end

    erb_clock_gate u_request_gate (
      .clk         (clk),
      .enable      (app_valid[port]),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk or negedge rst_n) begin
      if (!rst_n) begin
        crc_ok_q <= 1'b0;
      end else begin
        crc_ok_q <= app_crc_ok[port];
      end
    end

    always_ff @(posedge request_clk) begin
      ptr_q   <= app_ptr[port];
      sop_q   <= app_sop[port];
      eop_q   <= app_eop[port];
      bytes_q <= app_bytes[port];
      seq_q   <= app_seq[port];
      short_q <= (app_bytes[port] != 6'd63) & ~app_eop[port];
    end

    assign req_crc_ok_q[port] = crc_ok_q;
    assign req_ptr_q[port]    = ptr_q;
    assign req_sop_q[port]    = sop_q;
    assign req_eop_q[port]    = eop_q;
    assign req_bytes_q[port]  = bytes_q;
    assign req_seq_q[port]    = seq_q;
    assign req_short_q[port]  = short_q;
  end

  // --------------------------------------------------------------------------
  // Timeout scanner
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    SCAN_IDLE,
    SCAN_READ,
    SCAN_DECIDE,
    SCAN_WAIT
  } scan_state_t;

  scan_state_t        scan_state_q;
  logic               scan_grant;
  logic               scan_queue;
  logic [CTX_W-1:0]   scan_ctx;
  logic               scan_reading;
  logic               scan_loading;
  logic               scan_ready;
  logic               scan_hit;
  logic               scan_open;
  ctx_t               scan_record;
  logic [STAMP_W-1:0] scan_age;
  logic               scan_idle;
  logic               scan_room;

  assign scan_idle_state = (scan_state_q == SCAN_IDLE);

  erb_append_copy u_scan_copy (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (scan_start),
    .start_ctx      (scan_next_q),
    .capture_open   (open_capture_q),
    .capture_record (ctx_capture_q),
    .bcast_valid    (ctx_wr_q),
    .bcast_ctx      (ctx_wr_ctx_q),
    .bcast_open     (ctx_wr_open_q),
    .bcast_record   (ctx_wr_record_q),
    .ctx            (scan_ctx),
    .reading        (scan_reading),
    .capturing      (scan_capturing),
    .loading        (scan_loading),
    .ready          (scan_ready),
    .hit            (scan_hit),
    .open           (scan_open),
    .record         (scan_record)
  );

  // Idle test, repeated at the grant
  // Every context write either stamps the context with the current time or
  // closes it, so a broadcast of the scanned index in this cycle cancels the
  // discard without waiting for the copy to take it.
  assign scan_age  = now_q - scan_record.stamp;
  assign scan_idle = scan_open & (timeout != '0) & (scan_age > timeout) & ~scan_hit;
  assign scan_room = ({3'b000, cq_free[scan_ctx[CTX_W-1 -: 2]]} > reserved);

  // Reservation in the decision cycle
  // scan_reserve is left unregistered, so that the credit logic sees it in the
  // same cycle and never admits a credit against the same reserved count.
  assign scan_queue   = (scan_state_q == SCAN_DECIDE) & scan_idle & scan_room;
  assign scan_reserve = scan_queue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_state_q <= SCAN_IDLE;
    end else begin
      case (scan_state_q)
        SCAN_IDLE: begin
          if (scan_start) begin
            scan_state_q <= SCAN_READ;
          end
        end
        SCAN_READ: begin
          if (scan_loading) begin
            scan_state_q <= SCAN_DECIDE;
          end
        end
        SCAN_DECIDE: begin
          if (scan_queue) begin
            scan_state_q <= SCAN_WAIT;
          end else begin
            scan_state_q <= SCAN_IDLE;
          end
        end
        default: begin
          if (scan_grant) begin
            scan_state_q <= SCAN_IDLE;
          end
        end
      endcase
    end
  end

  // Next context to scan
  logic scan_advance;
  logic scan_next_clk;

  assign scan_advance = ((scan_state_q == SCAN_DECIDE) & ~scan_queue) | scan_grant;

  erb_clock_gate u_scan_next_gate (
    .clk         (clk),
    .enable      (scan_advance),
    .test_enable (scan_en),
    .gated_clk   (scan_next_clk)
  );

  always_ff @(posedge scan_next_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_next_q <= '0;
    end else begin
      scan_next_q <= scan_next_q + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Arbiter
  // --------------------------------------------------------------------------
  logic [1:0] rr_q;
  logic [1:0] grant_port;
  logic       port_any;

  always_comb begin
    port_grant = '0;
    grant_port = rr_q;
    for (int offset = NUM_LINKS - 1; offset >= 0; offset--) begin
      logic [1:0] candidate;
      candidate = rr_q + 2'(offset);
      if (req_wait_q[candidate]) begin
        port_grant            = '0;
        port_grant[candidate] = 1'b1;
        grant_port            = candidate;
      end
    end
  end

  assign port_any   = |req_wait_q;
  assign scan_grant = (scan_state_q == SCAN_WAIT) & ~port_any;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rr_q <= '0;
    end else if (port_any) begin
      rr_q <= grant_port + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence and length checks
  // --------------------------------------------------------------------------
  // Each request is checked against its own copy and against the broadcast
  // while the arbiter decides, so that only single bits pass the select.
  logic [NUM_LINKS-1:0] copy_seq_error;
  logic [NUM_LINKS-1:0] hit_seq_error;
  logic [NUM_LINKS-1:0] copy_length_error;
  logic                 hit_length_error;

  for (genvar port = 0; port < NUM_LINKS; port++) begin : g_error_check
    assign copy_seq_error[port]    = (req_seq_q[port] != slot_record[port].exp_seq);
    assign hit_seq_error[port]     = (req_seq_q[port] != ctx_wr_record_q.exp_seq);
    assign copy_length_error[port] = (slot_record[port].count_m1 >= count_limit_q);
  end

  assign hit_length_error = (ctx_wr_record_q.count_m1 >= count_limit_q);

  // --------------------------------------------------------------------------
  // Granted request
  // --------------------------------------------------------------------------
  // The copies are selected first and the broadcast is applied once after the
  // select, which keeps the index compare beside the arbiter.
  logic               sel_hit;
  logic               sel_copy_open;
  logic [PTR_W-1:0]   sel_copy_head;
  logic [5:0]         sel_copy_head_bytes;
  logic [PTR_W-1:0]   sel_copy_tail;
  logic [COUNT_W-1:0] sel_copy_count_m1;
  logic               sel_copy_error;
  logic               sel_copy_seq_error;
  logic               sel_hit_seq_error;
  logic               sel_copy_length_error;
  logic [CTX_W-1:0]   sel_ctx;
  logic [PTR_W-1:0]   sel_ptr;
  logic               sel_sop;
  logic               sel_eop;
  logic [5:0]         sel_bytes;
  logic [7:0]         sel_seq;
  logic               sel_crc_ok;
  logic               sel_short;

  always_comb begin
    sel_hit             = 1'b0;
    sel_copy_open       = 1'b0;
    sel_copy_head       = '0;
    sel_copy_head_bytes = '0;
    sel_copy_tail       = '0;
    sel_copy_count_m1   = '0;
    sel_copy_error      = 1'b0;
    sel_copy_seq_error    = 1'b0;
    sel_hit_seq_error     = 1'b0;
    sel_copy_length_error = 1'b0;
    sel_ctx             = '0;
    sel_ptr             = '0;
    sel_sop             = 1'b0;
    sel_eop             = 1'b0;
    sel_bytes           = '0;
    sel_seq             = '0;
    sel_crc_ok          = 1'b0;
    sel_short           = 1'b0;
    for (int port = 0; port < NUM_LINKS; port++) begin
      sel_hit             |= port_grant[port] & slot_hit[port];
      sel_copy_open       |= port_grant[port] & slot_open[port];
      sel_copy_head       |= {PTR_W{port_grant[port]}} & slot_record[port].head;
      sel_copy_head_bytes |= {6{port_grant[port]}} & slot_record[port].head_bytes;
      sel_copy_tail       |= {PTR_W{port_grant[port]}} & slot_record[port].tail;
      sel_copy_count_m1   |= {COUNT_W{port_grant[port]}} & slot_record[port].count_m1;
      sel_copy_error      |= port_grant[port] & slot_record[port].error;
      sel_copy_seq_error    |= port_grant[port] & copy_seq_error[port];
      sel_hit_seq_error     |= port_grant[port] & hit_seq_error[port];
      sel_copy_length_error |= port_grant[port] & copy_length_error[port];
      sel_ctx             |= {CTX_W{port_grant[port]}} & slot_ctx[port];
      sel_ptr             |= {PTR_W{port_grant[port]}} & req_ptr_q[port];
      sel_sop             |= port_grant[port] & req_sop_q[port];
      sel_eop             |= port_grant[port] & req_eop_q[port];
      sel_bytes           |= {6{port_grant[port]}} & req_bytes_q[port];
      sel_seq             |= {8{port_grant[port]}} & req_seq_q[port];
      sel_crc_ok          |= port_grant[port] & req_crc_ok_q[port];
      sel_short           |= port_grant[port] & req_short_q[port];
    end
  end

  // Context of the granted request
  logic               sel_open;
  logic [PTR_W-1:0]   sel_head;
  logic [5:0]         sel_head_bytes;
  logic [PTR_W-1:0]   sel_tail;
  logic [COUNT_W-1:0] sel_count_m1;
  logic               sel_error;

  assign sel_open       = sel_hit ? ctx_wr_open_q              : sel_copy_open;
  assign sel_head       = sel_hit ? ctx_wr_record_q.head       : sel_copy_head;
  assign sel_head_bytes = sel_hit ? ctx_wr_record_q.head_bytes : sel_copy_head_bytes;
  assign sel_tail       = sel_hit ? ctx_wr_record_q.tail       : sel_copy_tail;
  assign sel_count_m1   = sel_hit ? ctx_wr_record_q.count_m1   : sel_copy_count_m1;
  assign sel_error      = sel_hit ? ctx_wr_record_q.error      : sel_copy_error;

  // Decision
  logic      appending;
  logic      opening;
  logic      linked;
  logic      closed_drop;
  logic      seq_error;
  logic      length_error;
  logic      append_error;
  logic      new_error;
  logic      error_event;
  ctx_t      new_record;
  cq_entry_t port_entry;

  assign appending    = sel_crc_ok & sel_open;
  assign opening      = sel_crc_ok & ~sel_open & sel_sop;
  assign linked       = appending | opening;
  assign closed_drop  = sel_crc_ok & ~sel_open & ~sel_sop;
  assign seq_error    = sel_hit ? sel_hit_seq_error : sel_copy_seq_error;
  assign length_error = sel_hit ? hit_length_error : sel_copy_length_error;
  assign append_error = sel_error | sel_sop | seq_error | length_error | sel_short;
  assign new_error    = appending ? append_error : sel_short;
  assign error_event  = linked & new_error & ~(appending & sel_error);

  assign new_record.head       = appending ? sel_head : sel_ptr;
  assign new_record.head_bytes = appending ? sel_head_bytes : sel_bytes;
  assign new_record.tail       = sel_ptr;
  assign new_record.count_m1   = appending ? sel_count_m1 + 1'b1 : '0;
  assign new_record.exp_seq    = sel_seq + 1'b1;
  assign new_record.error      = new_error;
  assign new_record.stamp      = now_q;

  assign port_entry.head       = new_record.head;
  assign port_entry.head_bytes = new_record.head_bytes;
  assign port_entry.count_m1   = new_record.count_m1;
  assign port_entry.source     = sel_ctx[5:0];
  assign port_entry.discard    = new_error;

  // Timeout discard
  logic      scan_close;
  cq_entry_t scan_entry;

  assign scan_close            = scan_grant & scan_idle;
  assign scan_entry.head       = scan_record.head;
  assign scan_entry.head_bytes = scan_record.head_bytes;
  assign scan_entry.count_m1   = scan_record.count_m1;
  assign scan_entry.source     = scan_ctx[5:0];
  assign scan_entry.discard    = 1'b1;

  // Bank of the old tail and of the dropped cell
  logic [NUM_BANKS-1:0] tail_bank;
  logic [NUM_BANKS-1:0] cell_bank;

  always_comb begin
    tail_bank = '0;
    cell_bank = '0;
    tail_bank[sel_tail[PTR_W-1 -: 2]] = 1'b1;
    cell_bank[sel_ptr[PTR_W-1 -: 2]]  = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Grant results (E2)
  // --------------------------------------------------------------------------
  logic grant_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_wr_q       <= 1'b0;
      lk_valid       <= '0;
      lk_cell        <= '0;
      lk_next        <= '0;
      lk_bytes       <= '0;
      dr_valid       <= '0;
      dr_cell        <= '0;
      cq_wr_valid    <= 1'b0;
      ev_cell_in     <= 1'b0;
      ev_closed_drop <= 1'b0;
      ev_error       <= 1'b0;
      ev_timeout     <= 1'b0;
      grant_q        <= 1'b0;
    end else begin
      ctx_wr_q       <= port_any ? linked : scan_close;
      lk_valid       <= {NUM_BANKS{port_any & appending}} & tail_bank;
      lk_cell        <= sel_tail[CELL_W-1:0];
      lk_next        <= sel_ptr;
      lk_bytes       <= sel_bytes;
      dr_valid       <= {NUM_BANKS{port_any & ~linked}} & cell_bank;
      dr_cell        <= sel_ptr[CELL_W-1:0];
      cq_wr_valid    <= port_any ? (linked & sel_eop) : scan_close;
      ev_cell_in     <= port_any & linked;
      ev_closed_drop <= port_any & closed_drop;
      ev_error       <= port_any & error_event;
      ev_timeout     <= scan_close;
      grant_q        <= port_any | scan_grant;
    end
  end

  // Context and completion writes
  // These fields are read only beside ctx_wr_q or cq_wr_valid, which can rise
  // only at a grant, so they load at grants alone.
  logic grant_clk;

  erb_clock_gate u_grant_gate (
    .clk         (clk),
    .enable      (port_any | scan_grant),
    .test_enable (scan_en),
    .gated_clk   (grant_clk)
  );

  always_ff @(posedge grant_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_wr_ctx_q  <= '0;
      ctx_wr_open_q <= 1'b0;
      cq_wr_class   <= '0;
      cq_wr_entry   <= '0;
    end else begin
      ctx_wr_ctx_q  <= port_any ? sel_ctx : scan_ctx;
      ctx_wr_open_q <= port_any & ~sel_eop;
      cq_wr_class   <= port_any ? sel_ctx[CTX_W-1 -: 2] : scan_ctx[CTX_W-1 -: 2];
      cq_wr_entry   <= port_any ? port_entry : scan_entry;
    end
  end

  always_ff @(posedge grant_clk) begin
    ctx_wr_record_q <= port_any ? new_record : scan_record;
  end

  // Flight accounting (E3)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inflight_done <= 1'b0;
    end else begin
      inflight_done <= grant_q;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  logic [NUM_LINKS-1:0] port_stalled;

  assign port_stalled = req_wait_q & ~port_grant;

  a_one_grant : assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({scan_grant, port_grant}));

  a_scan_read : assert property (@(posedge clk) disable iff (!rst_n)
    (scan_state_q == SCAN_READ) == scan_reading);

  a_scan_copy : assert property (@(posedge clk) disable iff (!rst_n)
    !(scan_state_q == SCAN_DECIDE || scan_state_q == SCAN_WAIT) || scan_ready);

  for (genvar port = 0; port < NUM_LINKS; port++) begin : g_check
    // A request stalled in four cycles in a row would write its link after E7.
    a_wait_bound : assert property (@(posedge clk) disable iff (!rst_n)
      !(port_stalled[port] && $past(port_stalled[port], 1) &&
        $past(port_stalled[port], 2) && $past(port_stalled[port], 3)));

    a_one_request : assert property (@(posedge clk) disable iff (!rst_n)
      !app_valid[port] || !req_wait_q[port] || port_grant[port]);

    a_copy_ready : assert property (@(posedge clk) disable iff (!rst_n)
      !(app_valid[port] && app_crc_ok[port]) ||
      ((slot_ready[port] || slot_loading[port]) && !pend_q[port] && slot_ctx[port] == app_ctx[port]));
  end

endmodule
