// ============================================================================
// erb_bank_write.sv : row write input register, SRAM port A
// ============================================================================
module erb_bank_write
  import erb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         wr_valid,
  input  logic [8:0]   wr_addr,
  input  logic [127:0] wr_data,

  output logic         sram_wr_en,
  output logic [8:0]   sram_wr_addr,
  output logic [127:0] sram_wr_data
);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  // The register drives port A of all four macros directly, so the write is
  // latched at the edge after it loads.
  logic load_clk;

  erb_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (wr_valid),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_wr_en <= 1'b0;
    end else begin
      sram_wr_en <= wr_valid;
    end
  end

  always_ff @(posedge load_clk) begin
    sram_wr_addr <= wr_addr;
    sram_wr_data <= wr_data;
  end

endmodule
