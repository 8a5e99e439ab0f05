// ============================================================================
// erb_bank_link.sv : link memory of next pointers and byte counts
// ============================================================================
module erb_bank_link
  import erb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              lk_valid,
  input  logic [CELL_W-1:0] lk_cell,
  input  logic [PTR_W-1:0]  lk_next,
  input  logic [5:0]        lk_bytes,

  input  logic              np_valid,
  input  logic [CELL_W-1:0] np_cell,
  output logic              np_data_valid,
  output logic [PTR_W-1:0]  np_next,
  output logic [5:0]        np_bytes
);

  localparam int ENTRY_W = PTR_W + 6;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------
  logic               write_valid;
  logic [CELL_W-1:0]  write_cell;
  logic [ENTRY_W-1:0] write_entry;
  logic               read_valid;
  logic [CELL_W-1:0]  read_cell;
  logic               write_load_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      read_valid  <= 1'b0;
    end else begin
      write_valid <= lk_valid;
      read_valid  <= np_valid;
    end
  end

  erb_clock_gate u_write_load_gate (
    .clk         (clk),
    .enable      (lk_valid),
    .test_enable (scan_en),
    .gated_clk   (write_load_clk)
  );

  always_ff @(posedge write_load_clk) begin
    write_cell  <= lk_cell;
    write_entry <= {lk_next, lk_bytes};
  end

  always_ff @(posedge clk) begin
    read_cell <= np_cell;
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  logic [ENTRY_W-1:0] entry [CELLS_PER_BANK];

  for (genvar index = 0; index < CELLS_PER_BANK; index++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry_q;

    erb_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid && (write_cell == CELL_W'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= write_entry;
    end

    assign entry[index] = entry_q;
  end

  // --------------------------------------------------------------------------
  // Next-pointer read
  // --------------------------------------------------------------------------
  // A read in the cycle that writes the same entry returns the old value. The
  // path is kept to the input register, the read mux and this register
  // because it closes the walker's four-cycle loop.
  logic read_load_clk;

  erb_clock_gate u_read_load_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (read_load_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      np_data_valid <= 1'b0;
    end else begin
      np_data_valid <= read_valid;
    end
  end

  always_ff @(posedge read_load_clk) begin
    {np_next, np_bytes} <= entry[read_cell];
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    a_link_write_cell_in_range : assert ((write_valid !== 1'b1) || (int'(write_cell) < CELLS_PER_BANK))
      else $error("erb_bank_link: link write to cell %0d beyond the bank", write_cell);

    a_link_read_cell_in_range : assert ((read_valid !== 1'b1) || (int'(read_cell) < CELLS_PER_BANK))
      else $error("erb_bank_link: next-pointer read of cell %0d beyond the bank", read_cell);
  end

endmodule
