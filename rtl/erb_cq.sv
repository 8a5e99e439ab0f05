// ============================================================================
// erb_cq.sv : completion queue, four class rings in one SRAM
// ============================================================================
module erb_cq
  import erb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Completion writes
  input  logic                        cq_wr_valid,
  input  logic [1:0]                  cq_wr_class,
  input  cq_entry_t                   cq_wr_entry,

  // Ring status
  output logic [NUM_CLASSES-1:0][6:0] cq_free,
  output logic [NUM_CLASSES-1:0][6:0] cq_avail,

  // Completion reads
  input  logic                        cq_rd_valid,
  input  logic [1:0]                  cq_rd_class,
  output logic                        cq_rd_entry_valid,
  output cq_entry_t                   cq_rd_entry
);

  localparam int RING_W  = 6;
  localparam int ENTRY_W = $bits(cq_entry_t);

  // --------------------------------------------------------------------------
  // Write in-register (E3)
  // --------------------------------------------------------------------------
  logic [NUM_CLASSES-1:0][RING_W-1:0] wr_ptr_q;
  logic                               wr_valid_q;
  logic [1:0]                         wr_class_q;
  logic [RING_W-1:0]                  wr_slot_q;
  cq_entry_t                          wr_entry_q;
  logic                               wr_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid_q <= 1'b0;
      wr_ptr_q   <= '0;
    end else begin
      wr_valid_q <= cq_wr_valid;
      if (cq_wr_valid) begin
        wr_ptr_q[cq_wr_class] <= wr_ptr_q[cq_wr_class] + 1'b1;
      end
    end
  end

  // The address and entry are read only beside wr_valid_q.
  erb_clock_gate u_wr_gate (
    .clk         (clk),
    .enable      (cq_wr_valid),
    .test_enable (scan_en),
    .gated_clk   (wr_clk)
  );

  always_ff @(posedge wr_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_class_q <= '0;
      wr_slot_q  <= '0;
    end else begin
      wr_class_q <= cq_wr_class;
      wr_slot_q  <= wr_ptr_q[cq_wr_class];
    end
  end

  always_ff @(posedge wr_clk) begin
    wr_entry_q <= cq_wr_entry;
  end

  // --------------------------------------------------------------------------
  // Read pointers
  // --------------------------------------------------------------------------
  // The walker's registered request goes to the SRAM through the pointer mux
  // only, so the read is latched at the next edge (t+1).
  logic [NUM_CLASSES-1:0][RING_W-1:0] rd_ptr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ptr_q <= '0;
    end else if (cq_rd_valid) begin
      rd_ptr_q[cq_rd_class] <= rd_ptr_q[cq_rd_class] + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Queue SRAM
  // --------------------------------------------------------------------------
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] rd_data;
  /* verilator lint_on UNUSEDSIGNAL */

  erb_sram_2p #(
    .WORDS (NUM_CLASSES << RING_W)
  ) u_cq_ram (
    .clk     (clk),
    .wr_en   (wr_valid_q),
    .wr_addr ({wr_class_q, wr_slot_q}),
    .wr_data ({{(32 - ENTRY_W){1'b0}}, wr_entry_q}),
    .rd_en   (cq_rd_valid),
    .rd_addr ({cq_rd_class, rd_ptr_q[cq_rd_class]}),
    .rd_data (rd_data)
  );

  // Capture (t+2), no logic ahead of the data flops
  logic rd_seen_q;
  logic rd_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_seen_q         <= 1'b0;
      cq_rd_entry_valid <= 1'b0;
    end else begin
      rd_seen_q         <= cq_rd_valid;
      cq_rd_entry_valid <= rd_seen_q;
    end
  end

  // The entry is read only beside cq_rd_entry_valid.
  erb_clock_gate u_rd_gate (
    .clk         (clk),
    .enable      (rd_seen_q),
    .test_enable (scan_en),
    .gated_clk   (rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    cq_rd_entry <= rd_data[ENTRY_W-1:0];
  end

  // --------------------------------------------------------------------------
  // Ring counts
  // --------------------------------------------------------------------------
  // Free entries drop when the in-register loads (E3), available entries rise
  // when the SRAM latches the write (E4), and both move back on a read (t+1).
  logic [NUM_CLASSES-1:0] ring_claim;
  logic [NUM_CLASSES-1:0] ring_latch;
  logic [NUM_CLASSES-1:0] ring_read;

  for (genvar ring = 0; ring < NUM_CLASSES; ring++) begin : g_ring
    assign ring_claim[ring] = cq_wr_valid & (cq_wr_class == 2'(ring));
    assign ring_latch[ring] = wr_valid_q & (wr_class_q == 2'(ring));
    assign ring_read[ring]  = cq_rd_valid & (cq_rd_class == 2'(ring));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cq_free[ring]  <= 7'd64;
        cq_avail[ring] <= 7'd0;
      end else begin
        cq_free[ring]  <= cq_free[ring] - 7'(ring_claim[ring]) + 7'(ring_read[ring]);
        cq_avail[ring] <= cq_avail[ring] + 7'(ring_latch[ring]) - 7'(ring_read[ring]);
      end
    end

    // A read at the same edge frees the entry before the write reaches the SRAM.
    a_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
      !(ring_claim[ring] && cq_free[ring] == 7'd0 && !ring_read[ring]));

    a_no_underflow : assert property (@(posedge clk) disable iff (!rst_n)
      !(ring_read[ring] && cq_avail[ring] == 7'd0));
  end

endmodule
