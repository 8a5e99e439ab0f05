// ============================================================================
// erb_bank_read.sv : row read on SRAM port B, output capture
// ============================================================================
module erb_bank_read
  import erb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rd_valid,
  input  logic [8:0]   rd_addr,

  output logic         sram_rd_en,
  output logic [8:0]   sram_rd_addr,
  input  logic [127:0] sram_rd_data,

  output logic         rd_data_valid,
  output logic [127:0] rd_data
);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic read_latched;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_rd_en    <= 1'b0;
      read_latched  <= 1'b0;
      rd_data_valid <= 1'b0;
    end else begin
      sram_rd_en    <= rd_valid;
      read_latched  <= sram_rd_en;
      rd_data_valid <= read_latched;
    end
  end

  always_ff @(posedge clk) begin
    sram_rd_addr <= rd_addr;
  end

  // --------------------------------------------------------------------------
  // Output capture
  // --------------------------------------------------------------------------
  // The macro outputs arrive about 6.9 ns after the read edge at the slow
  // corner, so the capture flops take them with no logic in between. The gate
  // loads them only in the cycle after a read, which holds rd_data until the
  // next read.
  logic capture_clk;

  erb_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_latched),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rd_data <= sram_rd_data;
  end

endmodule
