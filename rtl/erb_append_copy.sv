// ============================================================================
// erb_append_copy.sv : context copy kept current by the write broadcast
// ============================================================================
module erb_append_copy
  import erb_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Read start, seen in the cycle before the read address register loads
  input  logic             start,
  input  logic [CTX_W-1:0] start_ctx,

  // Capture stage of the context table
  input  logic             capture_open,
  input  ctx_t             capture_record,

  // Context write broadcast
  input  logic             bcast_valid,
  input  logic [CTX_W-1:0] bcast_ctx,
  input  logic             bcast_open,
  input  ctx_t             bcast_record,

  output logic [CTX_W-1:0] ctx,
  output logic             reading,
  output logic             capturing,
  output logic             loading,
  output logic             ready,
  output logic             hit,
  output logic             open,
  output ctx_t             record
);

  // --------------------------------------------------------------------------
  // Read and broadcast hazard
  // --------------------------------------------------------------------------
  // The read address register loads at edge A, the SRAM latches the read at A+1,
  // the capture flop takes the SRAM output at A+2 and this copy loads at A+3.
  // A write register loaded at edge G is latched by the SRAM at G+1, and the copies
  // take it as a broadcast at the same edge G+1. The read therefore returns every
  // write with G <= A-1. The write with G = A is latched at the same edge as the
  // read, which leaves the read data undefined, and writes with G >= A+1 come too
  // late for it. So the copy takes every broadcast of its index from edge A+1 on.
  // A broadcast taken at A+1 or A+2 marks the capture stale, so the copy keeps the
  // broadcast value at A+3, and a broadcast at A+3 itself wins over the capture.
  logic [1:0]       phase_q;
  logic             stale_q;
  logic             ready_q;
  logic [CTX_W-1:0] ctx_q;
  logic             open_q;
  ctx_t             record_q;

  assign reading   = (phase_q != 2'd0);
  assign capturing = (phase_q == 2'd2);
  assign loading   = (phase_q == 2'd3);
  assign hit       = (ready_q | reading) & bcast_valid & (bcast_ctx == ctx_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= 2'd0;
      stale_q <= 1'b0;
      ready_q <= 1'b0;
    end else if (start) begin
      phase_q <= 2'd1;
      stale_q <= 1'b0;
      ready_q <= 1'b0;
    end else if (reading) begin
      phase_q <= phase_q + 2'd1;
      stale_q <= stale_q | hit;
      ready_q <= loading;
    end
  end

  // Context index
  logic start_clk;

  erb_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_q <= '0;
    end else begin
      ctx_q <= start_ctx;
    end
  end

  // Copy data
  logic record_load;
  logic record_clk;

  assign record_load = !start && (hit || (loading && !stale_q));

  erb_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_load),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (hit) begin
      open_q   <= bcast_open;
      record_q <= bcast_record;
    end else begin
      open_q   <= capture_open;
      record_q <= capture_record;
    end
  end

  assign ctx    = ctx_q;
  assign ready  = ready_q;
  assign open   = open_q;
  assign record = record_q;

endmodule
