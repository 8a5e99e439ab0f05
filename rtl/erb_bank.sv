// ============================================================================
// erb_bank.sv : bank partition, cell rows, link memory, free list
// ============================================================================
module erb_bank
  import erb_pkg::*;
(
  // Clock, reset and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  // Chains are stitched by the scan step, which replaces this tie.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]   scan_out,

  // Row write
  input  logic         wr_valid,
  input  logic [8:0]   wr_addr,
  input  logic [127:0] wr_data,

  // Link write
  input  logic         lk_valid,
  input  logic [6:0]   lk_cell,
  input  logic [8:0]   lk_next,
  input  logic [5:0]   lk_bytes,

  // Allocation
  input  logic         al_pop,
  output logic         al_cell_valid,
  output logic [6:0]   al_cell,
  output logic [7:0]   al_count,

  // Drop
  input  logic         dr_valid,
  input  logic [6:0]   dr_cell,

  // Row read
  input  logic         rd_valid,
  input  logic [8:0]   rd_addr,
  output logic         rd_data_valid,
  output logic [127:0] rd_data,

  // Next pointer
  input  logic         np_valid,
  input  logic [6:0]   np_cell,
  output logic         np_data_valid,
  output logic [8:0]   np_next,
  output logic [5:0]   np_bytes,

  // Free
  input  logic         fr_valid,
  input  logic [6:0]   fr_cell
);

  // --------------------------------------------------------------------------
  // Bank reset
  // --------------------------------------------------------------------------
  logic bank_rst_n;

  erb_reset_sync u_bank_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (bank_rst_n)
  );

  assign scan_out = 2'b00;

  // --------------------------------------------------------------------------
  // Row write port
  // --------------------------------------------------------------------------
  logic         sram_wr_en;
  logic [8:0]   sram_wr_addr;
  logic [127:0] sram_wr_data;

  erb_bank_write u_write (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .scan_en      (scan_en),
    .wr_valid     (wr_valid),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .sram_wr_en   (sram_wr_en),
    .sram_wr_addr (sram_wr_addr),
    .sram_wr_data (sram_wr_data)
  );

  // --------------------------------------------------------------------------
  // Row read port
  // --------------------------------------------------------------------------
  logic         sram_rd_en;
  logic [8:0]   sram_rd_addr;
  logic [127:0] sram_rd_data;

  erb_bank_read u_read (
    .clk           (clk),
    .rst_n         (bank_rst_n),
    .scan_en       (scan_en),
    .rd_valid      (rd_valid),
    .rd_addr       (rd_addr),
    .sram_rd_en    (sram_rd_en),
    .sram_rd_addr  (sram_rd_addr),
    .sram_rd_data  (sram_rd_data),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data)
  );

  // --------------------------------------------------------------------------
  // Cell row SRAMs
  // --------------------------------------------------------------------------
  erb_sram_2p #(
    .WORDS (512)
  ) u_sram0 (
    .clk     (clk),
    .wr_en   (sram_wr_en),
    .wr_addr (sram_wr_addr),
    .wr_data (sram_wr_data[31:0]),
    .rd_en   (sram_rd_en),
    .rd_addr (sram_rd_addr),
    .rd_data (sram_rd_data[31:0])
  );

  erb_sram_2p #(
    .WORDS (512)
  ) u_sram1 (
    .clk     (clk),
    .wr_en   (sram_wr_en),
    .wr_addr (sram_wr_addr),
    .wr_data (sram_wr_data[63:32]),
    .rd_en   (sram_rd_en),
    .rd_addr (sram_rd_addr),
    .rd_data (sram_rd_data[63:32])
  );

  erb_sram_2p #(
    .WORDS (512)
  ) u_sram2 (
    .clk     (clk),
    .wr_en   (sram_wr_en),
    .wr_addr (sram_wr_addr),
    .wr_data (sram_wr_data[95:64]),
    .rd_en   (sram_rd_en),
    .rd_addr (sram_rd_addr),
    .rd_data (sram_rd_data[95:64])
  );

  erb_sram_2p #(
    .WORDS (512)
  ) u_sram3 (
    .clk     (clk),
    .wr_en   (sram_wr_en),
    .wr_addr (sram_wr_addr),
    .wr_data (sram_wr_data[127:96]),
    .rd_en   (sram_rd_en),
    .rd_addr (sram_rd_addr),
    .rd_data (sram_rd_data[127:96])
  );

  // --------------------------------------------------------------------------
  // Link memory
  // --------------------------------------------------------------------------
  erb_bank_link u_link (
    .clk           (clk),
    .rst_n         (bank_rst_n),
    .scan_en       (scan_en),
    .lk_valid      (lk_valid),
    .lk_cell       (lk_cell),
    .lk_next       (lk_next),
    .lk_bytes      (lk_bytes),
    .np_valid      (np_valid),
    .np_cell       (np_cell),
    .np_data_valid (np_data_valid),
    .np_next       (np_next),
    .np_bytes      (np_bytes)
  );

  // --------------------------------------------------------------------------
  // Free list
  // --------------------------------------------------------------------------
  erb_bank_free u_free (
    .clk           (clk),
    .rst_n         (bank_rst_n),
    .scan_en       (scan_en),
    .al_pop        (al_pop),
    .al_cell_valid (al_cell_valid),
    .al_cell       (al_cell),
    .al_count      (al_count),
    .dr_valid      (dr_valid),
    .dr_cell       (dr_cell),
    .fr_valid      (fr_valid),
    .fr_cell       (fr_cell)
  );

endmodule
