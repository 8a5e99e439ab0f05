// ============================================================================
// erb_egress.sv : beat FIFO and AXI4-Stream output register
// ============================================================================
module erb_egress
  import erb_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // Bank read data
  input  logic [NUM_BANKS-1:0][127:0]      rd_data,
  input  logic [NUM_BANKS-1:0]             rd_data_valid,

  // Beats from the walker
  input  logic                             beat_valid,
  input  logic [1:0]                       beat_bank,
  input  logic [3:0]                       beat_last_byte,
  input  logic                             beat_last,
  input  logic [CTX_W-1:0]                 beat_user,
  output logic                             beat_credit,

  // Egress stream
  output logic                             eg_stall,
  output logic                             eg_tvalid,
  output logic [127:0]                     eg_tdata,
  output logic [15:0]                      eg_tkeep,
  output logic                             eg_tlast,
  output logic [CTX_W-1:0]                 eg_tuser,
  input  logic                             eg_tready
);

  localparam int FIFO_DEPTH = 8;

  typedef struct packed {
    logic             valid;
    logic [1:0]       bank;
    logic [3:0]       last_byte;
    logic             last;
    logic [CTX_W-1:0] user;
  } sideband_t;

  typedef struct packed {
    logic [127:0]     data;
    logic [3:0]       last_byte;
    logic             last;
    logic [CTX_W-1:0] user;
  } entry_t;

  // --------------------------------------------------------------------------
  // Sideband delay
  // --------------------------------------------------------------------------
  sideband_t side_d1;
  sideband_t side_d2;
  sideband_t side_d3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side_d1 <= '0;
      side_d2 <= '0;
      side_d3 <= '0;
    end else begin
      side_d1.valid     <= beat_valid;
      side_d1.bank      <= beat_bank;
      side_d1.last_byte <= beat_last_byte;
      side_d1.last      <= beat_last;
      side_d1.user      <= beat_user;
      side_d2           <= side_d1;
      side_d3           <= side_d2;
    end
  end

  // --------------------------------------------------------------------------
  // Bank data capture
  // --------------------------------------------------------------------------
  logic             capture_valid;
  logic [127:0]     capture_data;
  logic [3:0]       capture_last_byte;
  logic             capture_last;
  logic [CTX_W-1:0] capture_user;
  entry_t           capture;
  logic             capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= side_d3.valid;
    end
  end

  // The capture is read only beside capture_valid, so it loads only with a
  // beat.
  erb_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (side_d3.valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_last_byte <= 4'd0;
      capture_last      <= 1'b0;
      capture_user      <= '0;
    end else begin
      capture_last_byte <= side_d3.last_byte;
      capture_last      <= side_d3.last;
      capture_user      <= side_d3.user;
    end
  end

  always_ff @(posedge capture_clk) begin
    capture_data <= rd_data[side_d3.bank];
  end

  assign capture.data      = capture_data;
  assign capture.last_byte = capture_last_byte;
  assign capture.last      = capture_last;
  assign capture.user      = capture_user;

  // --------------------------------------------------------------------------
  // Beat FIFO
  // --------------------------------------------------------------------------
  entry_t     fifo_mem [FIFO_DEPTH];
  logic [2:0] fifo_wr_ptr;
  logic [2:0] fifo_rd_ptr;
  logic [3:0] fifo_count;
  logic       fifo_read;
  entry_t     fifo_head;

  for (genvar slot = 0; slot < FIFO_DEPTH; slot++) begin : g_fifo
    logic   slot_clk;
    entry_t slot_q;

    erb_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_valid && (fifo_wr_ptr == 3'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= capture;
    end

    assign fifo_mem[slot] = slot_q;
  end

  // eg_tready only enables the FIFO read and the output register, to fit its
  // 4.2 ns input budget.
  assign fifo_read = (fifo_count != 4'd0) & (~eg_tvalid | eg_tready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_wr_ptr <= 3'd0;
      fifo_rd_ptr <= 3'd0;
      fifo_count  <= 4'd0;
    end else begin
      if (capture_valid) begin
        fifo_wr_ptr <= fifo_wr_ptr + 3'd1;
      end
      if (fifo_read) begin
        fifo_rd_ptr <= fifo_rd_ptr + 3'd1;
      end
      fifo_count <= fifo_count + 4'(capture_valid) - 4'(fifo_read);
    end
  end

  assign fifo_head = fifo_mem[fifo_rd_ptr];

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  logic [15:0] head_keep;
  logic        output_clk;

  assign head_keep = fifo_head.last ? 16'hFFFF >> ~fifo_head.last_byte : 16'hFFFF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eg_tvalid <= 1'b0;
    end else if (fifo_read) begin
      eg_tvalid <= 1'b1;
    end else if (eg_tready) begin
      eg_tvalid <= 1'b0;
    end
  end

  // The enable follows eg_tready by two logic levels and is timed against
  // the gate's clock, which leads the clock of the flops.
  erb_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (fifo_read),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      eg_tdata <= '0;
      eg_tkeep <= '0;
      eg_tlast <= 1'b0;
      eg_tuser <= '0;
    end else begin
      eg_tdata <= fifo_head.data;
      eg_tkeep <= head_keep;
      eg_tlast <= fifo_head.last;
      eg_tuser <= fifo_head.user;
    end
  end

  // --------------------------------------------------------------------------
  // Credit return and stall
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_credit <= 1'b0;
      eg_stall    <= 1'b0;
    end else begin
      beat_credit <= fifo_read;
      eg_stall    <= eg_tvalid & ~eg_tready;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // The checks sample rst_n on the clock, which the lint rule on mixed reset
  // use would report against the asynchronous flops above.
  /* verilator lint_off SYNCASYNCNET */
  a_fifo_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !capture_valid || fifo_count != 4'(FIFO_DEPTH));

  a_read_data : assert property (@(posedge clk) disable iff (!rst_n)
    !side_d3.valid || rd_data_valid[side_d3.bank]);

  a_stream_hold : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(eg_tvalid && !eg_tready) || (eg_tvalid && $stable(eg_tdata) && $stable(eg_tkeep)
                                        && $stable(eg_tlast) && $stable(eg_tuser)));
  /* verilator lint_on SYNCASYNCNET */

endmodule
