// ============================================================================
// tmc_stub_rx.sv : stub link port registers
// ============================================================================

module tmc_stub_rx
  import tmc_pkg::*;
(
  input  logic                                  clk,

  input  logic [2*STATIONS-1:0]                 stb_valid,
  input  logic [2*STATIONS*STUB_BITS-1:0]       stb_data,

  output logic [2*STATIONS-1:0]                 word_valid,
  output logic [2*STATIONS-1:0][PHI_BITS-1:0]   word_phi,
  output logic [2*STATIONS-1:0][ETA_BITS-1:0]   word_eta
);

  // Only phi and eta of each link word are kept
  genvar i;
  generate
    for (i = 0; i < 2 * STATIONS; i++) begin : g_word
      always_ff @(posedge clk) begin
        word_valid[i] <= stb_valid[i];
        word_phi[i]   <= stb_data[STUB_BITS*i +: PHI_BITS];
        word_eta[i]   <= stb_data[STUB_BITS*i + PHI_BITS +: ETA_BITS];
      end
    end
  endgenerate

endmodule
