// ============================================================================
// tmc_reset_pipe.sv : reset register for one region of the die
// ============================================================================

module tmc_reset_pipe (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  always_ff @(posedge clk) begin
    rst_out_n <= rst_in_n;
  end

endmodule
