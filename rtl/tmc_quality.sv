// ============================================================================
// tmc_quality.sv : track quality and candidate thresholds
// ============================================================================

module tmc_quality
  import tmc_pkg::*;
(
  input  logic                                valid,
  input  logic                                tq_ok,
  input  logic [SLOTS-1:0]                    best,
  input  logic [STATIONS-1:0][7:0]            term,
  input  logic [QUALITY_BITS-1:0]            qmin,

  output logic [QUALITY_BITS-1:0]            quality,
  output logic                                candidate
);

  // Saturating sum of the station terms
  logic [QUALITY_BITS:0] sum;

  always_comb begin
    sum = '0;
    for (int s = 0; s < STATIONS; s++) begin
      sum = sum + (QUALITY_BITS + 1)'(term[s]);
    end
  end

  assign quality = sum[QUALITY_BITS] ? '1 : sum[QUALITY_BITS-1:0];

  // Thresholds
  assign candidate = valid && tq_ok && (|best) && (quality >= qmin);

endmodule
