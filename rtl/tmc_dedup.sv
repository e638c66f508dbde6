// ============================================================================
// tmc_dedup.sv : duplicate cancellation between two adjacent lanes
// ============================================================================

module tmc_dedup
  import tmc_pkg::*;
(
  input  logic                                 clk,

  input  logic [SLOTS-1:0]                     owned_a,
  input  logic [SLOTS*STUB_ID_BITS-1:0]        id_a,
  input  logic [SLOTS*QUALITY_BITS-1:0]        quality_a,
  output logic [SLOTS-1:0]                     cancel_a,

  input  logic [SLOTS-1:0]                     owned_b,
  input  logic [SLOTS*STUB_ID_BITS-1:0]        id_b,
  input  logic [SLOTS*QUALITY_BITS-1:0]        quality_b,
  output logic [SLOTS-1:0]                     cancel_b
);

  // Lane a is lane k and lane b is lane (k + 1) mod 12, which loses a tie.
  // Every slot pair gets its own quality compare, in parallel with the
  // identifier compare, to keep the path from the previous tile short. The
  // cancels are registered in lane b's tile, so the wire back to lane a's
  // tile has a cycle of its own.
  localparam int S = STUBS_PER_STATION;

  logic [SLOTS-1:0][S-1:0] beaten_a;
  logic [SLOTS-1:0][S-1:0] beaten_b;

  genvar s;
  genvar i;
  genvar j;
  generate
    for (s = 0; s < STATIONS; s++) begin : g_station
      for (i = 0; i < S; i++) begin : g_slot_a
        for (j = 0; j < S; j++) begin : g_slot_b
          localparam int MA = S * s + i;
          localparam int MB = S * s + j;

          logic same;
          logic lower;

          assign same  = owned_a[MA] & owned_b[MB]
                       & (id_a[STUB_ID_BITS*MA +: STUB_ID_BITS] == id_b[STUB_ID_BITS*MB +: STUB_ID_BITS]);
          assign lower = quality_a[QUALITY_BITS*MA +: QUALITY_BITS] < quality_b[QUALITY_BITS*MB +: QUALITY_BITS];

          assign beaten_a[MA][j] = same & lower;
          assign beaten_b[MB][i] = same & ~lower;
        end
      end
    end
  endgenerate

  // Cancel registers
  always_ff @(posedge clk) begin
    for (int m = 0; m < SLOTS; m++) begin
      cancel_a[m] <= |beaten_a[m];
      cancel_b[m] <= |beaten_b[m];
    end
  end

endmodule
