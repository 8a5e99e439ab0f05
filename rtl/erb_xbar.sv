// ============================================================================
// erb_xbar.sv : row-write crossbar from links to banks
// ============================================================================
module erb_xbar
  import erb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Receive ports
  input  logic [3:0]        row_valid,
  input  logic [3:0][1:0]   row_bank,
  input  logic [3:0][8:0]   row_addr,
  input  logic [3:0][127:0] row_data,
  output logic [3:0]        row_ready,

  // Bank write ports
  output logic [3:0]        wr_valid,
  output logic [3:0][8:0]   wr_addr,
  output logic [3:0][127:0] wr_data
);

  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] last);
    logic [3:0] grant;
    logic [1:0] candidate;
    grant = '0;
    for (int step = 1; step <= 4; step++) begin
      candidate = last + 2'(step);
      if (request[candidate] && (grant == '0)) begin
        grant[candidate] = 1'b1;
      end
    end
    return grant;
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] one_hot);
    logic [1:0] index;
    index = '0;
    for (int i = 0; i < 4; i++) begin
      if (one_hot[i]) begin
        index = 2'(i);
      end
    end
    return index;
  endfunction

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------
  logic [3:0][3:0]   request;
  logic [3:0][3:0]   grant;
  logic [3:0][1:0]   last;
  logic [3:0][8:0]   addr_next;
  logic [3:0][127:0] data_next;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int link = 0; link < NUM_LINKS; link++) begin
        request[bank][link] = row_valid[link] & (row_bank[link] == 2'(bank));
      end
      grant[bank] = round_robin(request[bank], last[bank]);
    end
    for (int link = 0; link < NUM_LINKS; link++) begin
      row_ready[link] = 1'b0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        row_ready[link] = row_ready[link] | grant[bank][link];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row select
  // --------------------------------------------------------------------------
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      addr_next[bank] = '0;
      data_next[bank] = '0;
      for (int link = 0; link < NUM_LINKS; link++) begin
        if (grant[bank][link]) begin
          addr_next[bank] = addr_next[bank] | row_addr[link];
          data_next[bank] = data_next[bank] | row_data[link];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank write registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last     <= '0;
      wr_valid <= '0;
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        wr_valid[bank] <= |grant[bank];
        if (|grant[bank]) begin
          last[bank] <= encode(grant[bank]);
        end
      end
    end
  end

  // The bank reads address and data only with wr_valid, so they load only
  // with a grant and hold their last row otherwise.
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_write
    logic         write_clk;
    logic [8:0]   write_addr;
    logic [127:0] write_data;

    erb_clock_gate u_gate (
      .clk         (clk),
      .enable      (|grant[bank]),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_addr <= '0;
      end else begin
        write_addr <= addr_next[bank];
      end
    end

    always_ff @(posedge write_clk) begin
      write_data <= data_next[bank];
    end

    assign wr_addr[bank] = write_addr;
    assign wr_data[bank] = write_data;
  end

endmodule
