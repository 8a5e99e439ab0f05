// ============================================================================
// erb.sv : egress reassembly buffer, top level
// ============================================================================
module erb
  import erb_pkg::*;
(
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // Fabric links
  input  logic         fab0_valid,
  input  logic         fab0_first,
  input  logic [31:0]  fab0_data,
  output logic         fab0_credit,
  input  logic         fab1_valid,
  input  logic         fab1_first,
  input  logic [31:0]  fab1_data,
  output logic         fab1_credit,
  input  logic         fab2_valid,
  input  logic         fab2_first,
  input  logic [31:0]  fab2_data,
  output logic         fab2_credit,
  input  logic         fab3_valid,
  input  logic         fab3_first,
  input  logic [31:0]  fab3_data,
  output logic         fab3_credit,

  // Egress stream
  output logic         eg_tvalid,
  input  logic         eg_tready,
  output logic [127:0] eg_tdata,
  output logic [15:0]  eg_tkeep,
  output logic         eg_tlast,
  output logic [7:0]   eg_tuser,

  // Register port
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------
  logic core_rst_n;

  erb_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // --------------------------------------------------------------------------
  // Link bundles
  // --------------------------------------------------------------------------
  logic [3:0]        fab_valid;
  logic [3:0]        fab_first;
  logic [3:0][31:0]  fab_data;
  logic [3:0]        fab_credit;

  assign fab_valid = {fab3_valid, fab2_valid, fab1_valid, fab0_valid};
  assign fab_first = {fab3_first, fab2_first, fab1_first, fab0_first};
  assign fab_data  = {fab3_data, fab2_data, fab1_data, fab0_data};

  assign fab0_credit = fab_credit[0];
  assign fab1_credit = fab_credit[1];
  assign fab2_credit = fab_credit[2];
  assign fab3_credit = fab_credit[3];

  // --------------------------------------------------------------------------
  // Internal nets
  // --------------------------------------------------------------------------
  logic [3:0]         hdr_valid;
  logic [3:0]         hdr_refused;
  logic [3:0]         hdr_granted;
  logic [3:0]         alloc_valid;
  logic [3:0][8:0]    alloc_ptr;

  logic [3:0]         row_valid;
  logic [3:0][1:0]    row_bank;
  logic [3:0][8:0]    row_addr;
  logic [3:0][127:0]  row_data;
  logic [3:0]         row_ready;

  logic [3:0]         pf_valid;
  logic [3:0][7:0]    pf_ctx;
  logic [3:0]         app_valid;
  logic [3:0][7:0]    app_ctx;
  logic [3:0][8:0]    app_ptr;
  logic [3:0]         app_sop;
  logic [3:0]         app_eop;
  logic [3:0][5:0]    app_bytes;
  logic [3:0][7:0]    app_seq;
  logic [3:0]         app_crc_ok;

  logic [3:0]         ev_crc_error;
  logic [3:0]         ev_no_credit;
  logic               ev_cell_in;
  logic               ev_closed_drop;
  logic               ev_error;
  logic               ev_timeout;
  logic               ev_pkt_out;
  logic               ev_pkt_discard;

  logic [3:0][3:0]    credit_limit;
  logic [15:0]        timeout;
  logic [8:0]         max_cells;

  logic [3:0]         al_pop;
  logic [3:0]         al_cell_valid;
  logic [3:0][6:0]    al_cell;
  logic [3:0][7:0]    al_count;

  logic [3:0]         wr_valid;
  logic [3:0][8:0]    wr_addr;
  logic [3:0][127:0]  wr_data;

  logic [3:0]         lk_valid;
  logic [6:0]         lk_cell;
  logic [8:0]         lk_next;
  logic [5:0]         lk_bytes;
  logic [3:0]         dr_valid;
  logic [6:0]         dr_cell;

  logic               cq_wr_valid;
  logic [1:0]         cq_wr_class;
  cq_entry_t          cq_wr_entry;
  logic [3:0][6:0]    cq_free;
  logic [3:0][6:0]    cq_avail;
  logic               cq_rd_valid;
  logic [1:0]         cq_rd_class;
  logic               cq_rd_entry_valid;
  cq_entry_t          cq_rd_entry;

  logic               inflight_done;
  logic               scan_reserve;
  logic [9:0]         reserved;

  logic [3:0]         rd_valid;
  logic [8:0]         rd_addr;
  logic [3:0]         rd_data_valid;
  logic [3:0][127:0]  rd_data;
  logic [3:0]         np_valid;
  logic [6:0]         np_cell;
  logic [3:0]         np_data_valid;
  logic [3:0][8:0]    np_next;
  logic [3:0][5:0]    np_bytes;
  logic [3:0]         fr_valid;
  logic [6:0]         fr_cell;

  logic               beat_valid;
  logic [1:0]         beat_bank;
  logic [3:0]         beat_last_byte;
  logic               beat_last;
  logic [7:0]         beat_user;
  logic               beat_credit;
  logic               eg_stall;

  // --------------------------------------------------------------------------
  // Receive ports
  // --------------------------------------------------------------------------
  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_rx
    erb_rx #(
      .LINK (link)
    ) u_rx (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .fab_valid    (fab_valid[link]),
      .fab_first    (fab_first[link]),
      .fab_data     (fab_data[link]),
      .hdr_valid    (hdr_valid[link]),
      .hdr_refused  (hdr_refused[link]),
      .hdr_granted  (hdr_granted[link]),
      .alloc_valid  (alloc_valid[link]),
      .alloc_ptr    (alloc_ptr[link]),
      .row_valid    (row_valid[link]),
      .row_bank     (row_bank[link]),
      .row_addr     (row_addr[link]),
      .row_data     (row_data[link]),
      .row_ready    (row_ready[link]),
      .pf_valid     (pf_valid[link]),
      .pf_ctx       (pf_ctx[link]),
      .app_valid    (app_valid[link]),
      .app_ctx      (app_ctx[link]),
      .app_ptr      (app_ptr[link]),
      .app_sop      (app_sop[link]),
      .app_eop      (app_eop[link]),
      .app_bytes    (app_bytes[link]),
      .app_seq      (app_seq[link]),
      .app_crc_ok   (app_crc_ok[link]),
      .ev_crc_error (ev_crc_error[link]),
      .ev_no_credit (ev_no_credit[link])
    );
  end

  // --------------------------------------------------------------------------
  // Allocator and credits
  // --------------------------------------------------------------------------
  erb_alloc u_alloc (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .hdr_valid     (hdr_valid),
    .hdr_refused   (hdr_refused),
    .hdr_granted   (hdr_granted),
    .alloc_valid   (alloc_valid),
    .alloc_ptr     (alloc_ptr),
    .fab_credit    (fab_credit),
    .credit_limit  (credit_limit),
    .al_pop        (al_pop),
    .al_cell_valid (al_cell_valid),
    .al_cell       (al_cell),
    .al_count      (al_count),
    .cq_free       (cq_free),
    .inflight_done (inflight_done),
    .scan_reserve  (scan_reserve),
    .reserved      (reserved)
  );

  // --------------------------------------------------------------------------
  // Row-write crossbar
  // --------------------------------------------------------------------------
  erb_xbar u_xbar (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .row_valid (row_valid),
    .row_bank  (row_bank),
    .row_addr  (row_addr),
    .row_data  (row_data),
    .row_ready (row_ready),
    .wr_valid  (wr_valid),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data)
  );

  // --------------------------------------------------------------------------
  // Append engine and context table
  // --------------------------------------------------------------------------
  erb_append u_append (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .pf_valid       (pf_valid),
    .pf_ctx         (pf_ctx),
    .app_valid      (app_valid),
    .app_ctx        (app_ctx),
    .app_ptr        (app_ptr),
    .app_sop        (app_sop),
    .app_eop        (app_eop),
    .app_bytes      (app_bytes),
    .app_seq        (app_seq),
    .app_crc_ok     (app_crc_ok),
    .timeout        (timeout),
    .max_cells      (max_cells),
    .eg_stall       (eg_stall),
    .cq_free        (cq_free),
    .reserved       (reserved),
    .lk_valid       (lk_valid),
    .lk_cell        (lk_cell),
    .lk_next        (lk_next),
    .lk_bytes       (lk_bytes),
    .dr_valid       (dr_valid),
    .dr_cell        (dr_cell),
    .cq_wr_valid    (cq_wr_valid),
    .cq_wr_class    (cq_wr_class),
    .cq_wr_entry    (cq_wr_entry),
    .inflight_done  (inflight_done),
    .scan_reserve   (scan_reserve),
    .ev_cell_in     (ev_cell_in),
    .ev_closed_drop (ev_closed_drop),
    .ev_error       (ev_error),
    .ev_timeout     (ev_timeout)
  );

  // --------------------------------------------------------------------------
  // Completion queue
  // --------------------------------------------------------------------------
  erb_cq u_cq (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .cq_wr_valid       (cq_wr_valid),
    .cq_wr_class       (cq_wr_class),
    .cq_wr_entry       (cq_wr_entry),
    .cq_free           (cq_free),
    .cq_avail          (cq_avail),
    .cq_rd_valid       (cq_rd_valid),
    .cq_rd_class       (cq_rd_class),
    .cq_rd_entry_valid (cq_rd_entry_valid),
    .cq_rd_entry       (cq_rd_entry)
  );

  // --------------------------------------------------------------------------
  // Chain walker
  // --------------------------------------------------------------------------
  erb_walker u_walker (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .cq_avail          (cq_avail),
    .cq_rd_valid       (cq_rd_valid),
    .cq_rd_class       (cq_rd_class),
    .cq_rd_entry_valid (cq_rd_entry_valid),
    .cq_rd_entry       (cq_rd_entry),
    .rd_valid          (rd_valid),
    .rd_addr           (rd_addr),
    .np_valid          (np_valid),
    .np_cell           (np_cell),
    .np_data_valid     (np_data_valid),
    .np_next           (np_next),
    .np_bytes          (np_bytes),
    .fr_valid          (fr_valid),
    .fr_cell           (fr_cell),
    .beat_valid        (beat_valid),
    .beat_bank         (beat_bank),
    .beat_last_byte    (beat_last_byte),
    .beat_last         (beat_last),
    .beat_user         (beat_user),
    .beat_credit       (beat_credit),
    .ev_pkt_out        (ev_pkt_out),
    .ev_pkt_discard    (ev_pkt_discard)
  );

  // --------------------------------------------------------------------------
  // Egress stage
  // --------------------------------------------------------------------------
  erb_egress u_egress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .rd_data        (rd_data),
    .rd_data_valid  (rd_data_valid),
    .beat_valid     (beat_valid),
    .beat_bank      (beat_bank),
    .beat_last_byte (beat_last_byte),
    .beat_last      (beat_last),
    .beat_user      (beat_user),
    .beat_credit    (beat_credit),
    .eg_stall       (eg_stall),
    .eg_tvalid      (eg_tvalid),
    .eg_tdata       (eg_tdata),
    .eg_tkeep       (eg_tkeep),
    .eg_tlast       (eg_tlast),
    .eg_tuser       (eg_tuser),
    .eg_tready      (eg_tready)
  );

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------
  erb_apb u_apb (
    .pclk           (pclk),
    .presetn        (presetn),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .credit_limit   (credit_limit),
    .timeout        (timeout),
    .max_cells      (max_cells),
    .al_count       (al_count),
    .cq_free        (cq_free),
    .ev_crc_error   (ev_crc_error),
    .ev_no_credit   (ev_no_credit),
    .ev_cell_in     (ev_cell_in),
    .ev_closed_drop (ev_closed_drop),
    .ev_error       (ev_error),
    .ev_timeout     (ev_timeout),
    .ev_pkt_out     (ev_pkt_out),
    .ev_pkt_discard (ev_pkt_discard)
  );

  // --------------------------------------------------------------------------
  // Bank partitions
  // --------------------------------------------------------------------------
  // Each bank resynchronizes the top's released reset, so banks leave reset two cycles after the top.
  logic [3:0][1:0] bank_scan_out;

  erb_bank u_bank0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[1:0]),
    .scan_out      (bank_scan_out[0]),
    .wr_valid      (wr_valid[0]),
    .wr_addr       (wr_addr[0]),
    .wr_data       (wr_data[0]),
    .lk_valid      (lk_valid[0]),
    .lk_cell       (lk_cell),
    .lk_next       (lk_next),
    .lk_bytes      (lk_bytes),
    .al_pop        (al_pop[0]),
    .al_cell_valid (al_cell_valid[0]),
    .al_cell       (al_cell[0]),
    .al_count      (al_count[0]),
    .dr_valid      (dr_valid[0]),
    .dr_cell       (dr_cell),
    .rd_valid      (rd_valid[0]),
    .rd_addr       (rd_addr),
    .rd_data_valid (rd_data_valid[0]),
    .rd_data       (rd_data[0]),
    .np_valid      (np_valid[0]),
    .np_cell       (np_cell),
    .np_data_valid (np_data_valid[0]),
    .np_next       (np_next[0]),
    .np_bytes      (np_bytes[0]),
    .fr_valid      (fr_valid[0]),
    .fr_cell       (fr_cell)
  );

  erb_bank u_bank1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:2]),
    .scan_out      (bank_scan_out[1]),
    .wr_valid      (wr_valid[1]),
    .wr_addr       (wr_addr[1]),
    .wr_data       (wr_data[1]),
    .lk_valid      (lk_valid[1]),
    .lk_cell       (lk_cell),
    .lk_next       (lk_next),
    .lk_bytes      (lk_bytes),
    .al_pop        (al_pop[1]),
    .al_cell_valid (al_cell_valid[1]),
    .al_cell       (al_cell[1]),
    .al_count      (al_count[1]),
    .dr_valid      (dr_valid[1]),
    .dr_cell       (dr_cell),
    .rd_valid      (rd_valid[1]),
    .rd_addr       (rd_addr),
    .rd_data_valid (rd_data_valid[1]),
    .rd_data       (rd_data[1]),
    .np_valid      (np_valid[1]),
    .np_cell       (np_cell),
    .np_data_valid (np_data_valid[1]),
    .np_next       (np_next[1]),
    .np_bytes      (np_bytes[1]),
    .fr_valid      (fr_valid[1]),
    .fr_cell       (fr_cell)
  );

  erb_bank u_bank2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[5:4]),
    .scan_out      (bank_scan_out[2]),
    .wr_valid      (wr_valid[2]),
    .wr_addr       (wr_addr[2]),
    .wr_data       (wr_data[2]),
    .lk_valid      (lk_valid[2]),
    .lk_cell       (lk_cell),
    .lk_next       (lk_next),
    .lk_bytes      (lk_bytes),
    .al_pop        (al_pop[2]),
    .al_cell_valid (al_cell_valid[2]),
    .al_cell       (al_cell[2]),
    .al_count      (al_count[2]),
    .dr_valid      (dr_valid[2]),
    .dr_cell       (dr_cell),
    .rd_valid      (rd_valid[2]),
    .rd_addr       (rd_addr),
    .rd_data_valid (rd_data_valid[2]),
    .rd_data       (rd_data[2]),
    .np_valid      (np_valid[2]),
    .np_cell       (np_cell),
    .np_data_valid (np_data_valid[2]),
    .np_next       (np_next[2]),
    .np_bytes      (np_bytes[2]),
    .fr_valid      (fr_valid[2]),
    .fr_cell       (fr_cell)
  );

  erb_bank u_bank3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:6]),
    .scan_out      (bank_scan_out[3]),
    .wr_valid      (wr_valid[3]),
    .wr_addr       (wr_addr[3]),
    .wr_data       (wr_data[3]),
    .lk_valid      (lk_valid[3]),
    .lk_cell       (lk_cell),
    .lk_next       (lk_next),
    .lk_bytes      (lk_bytes),
    .al_pop        (al_pop[3]),
    .al_cell_valid (al_cell_valid[3]),
    .al_cell       (al_cell[3]),
    .al_count      (al_count[3]),
    .dr_valid      (dr_valid[3]),
    .dr_cell       (dr_cell),
    .rd_valid      (rd_valid[3]),
    .rd_addr       (rd_addr),
    .rd_data_valid (rd_data_valid[3]),
    .rd_data       (rd_data[3]),
    .np_valid      (np_valid[3]),
    .np_cell       (np_cell),
    .np_data_valid (np_data_valid[3]),
    .np_next       (np_next[3]),
    .np_bytes      (np_bytes[3]),
    .fr_valid      (fr_valid[3]),
    .fr_cell       (fr_cell)
  );

  // --------------------------------------------------------------------------
  // Scan outputs
  // --------------------------------------------------------------------------
  // Top chains are stitched after placement; until then their outputs are held low.
  assign scan_out = {4'b0000, bank_scan_out[3], bank_scan_out[2], bank_scan_out[1], bank_scan_out[0]};

  // --------------------------------------------------------------------------
  // Bank reset release
  // --------------------------------------------------------------------------
  // The path from core_rst_n to the bank pins has no hold check, so a bank can
  // leave reset one edge earlier than its own synchronizer gives, and a late
  // first sample there costs one edge more. Its last edge in reset is then
  // the third after the top's release at the latest. No bank request may come
  // in the first four edges, one beyond that, so a bank in reset never sees one.
  /* verilator lint_off SYNCASYNCNET */
  a_bank_quiet_after_reset : assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    (!$past(core_rst_n, 1) || !$past(core_rst_n, 2) || !$past(core_rst_n, 3) || !$past(core_rst_n, 4))
    |-> !(|{wr_valid, lk_valid, al_pop, dr_valid, rd_valid, np_valid, fr_valid}));
  /* verilator lint_on SYNCASYNCNET */

endmodule
