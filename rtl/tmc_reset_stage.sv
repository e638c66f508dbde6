// ============================================================================
// tmc_reset_stage.sv : clocked assertion after a reset synchronizer
// ============================================================================

module tmc_reset_stage (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // The synchronizer's output falls at any time when its reset asserts. The
  // first flop takes that change at a clock edge and may go metastable, so
  // it drives only the second, whose output asserts and releases on edges.
  logic settle;

  always_ff @(posedge clk) begin
    settle    <= rst_in_n;
    rst_out_n <= settle;
  end

endmodule
