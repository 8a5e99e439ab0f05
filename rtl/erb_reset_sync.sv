// ============================================================================
// erb_reset_sync.sv : asynchronous assert, synchronous release
// ============================================================================
module erb_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  // Scan bypass
  // In test mode the reset comes straight from the pin, so that the tester controls it.
  assign rst_n_out = test_mode ? rst_n_in : stage[STAGES-1];

endmodule
