// ============================================================================
// tmc_stub_buf.sv : double-buffered stub slots, fill and active banks
// ============================================================================

module tmc_stub_buf
  import tmc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic [PHI_BITS-1:0]                 lane_center,
  input  logic                                swap,

  // Tile pins
  input  logic [2*STATIONS-1:0]               stb_valid,
  input  logic [2*STATIONS*BROADCAST_BITS-1:0] stb_data,

  // Active bank
  output logic [SLOTS-1:0]                    held,
  output logic [SLOTS-1:0][PHI_BITS-1:0]      stub_phi,
  output logic [SLOTS-1:0][ETA_BITS-1:0]      stub_eta,

  // Identifiers of the previous crossing
  output logic [SLOTS-1:0][STUB_ID_BITS-1:0]  dup_id
);

  localparam int S  = STUBS_PER_STATION;
  localparam int CW = $clog2(S + 1);

  // Fill bank
  logic [SLOTS-1:0][BROADCAST_BITS-1:0] fill;
  logic [STATIONS-1:0][CW-1:0]          count;

  for (genvar s = 0; s < STATIONS; s++) begin : g_fill
    logic                      valid0;
    logic                      valid1;
    logic [BROADCAST_BITS-1:0] data0;
    logic [BROADCAST_BITS-1:0] data1;
    logic [CW:0]               base;
    logic [CW:0]               total;

    assign valid0 = stb_valid[2*s];
    assign valid1 = stb_valid[2*s + 1];
    assign data0  = stb_data[BROADCAST_BITS*(2*s) +: BROADCAST_BITS];
    assign data1  = stb_data[BROADCAST_BITS*(2*s + 1) +: BROADCAST_BITS];

    // The swap empties the bank at the same edge that fills it
    assign base  = swap ? '0 : (CW + 1)'(count[s]);
    assign total = base + (CW + 1)'(valid0) + (CW + 1)'(valid1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[s] <= '0;
      end else if (total > (CW + 1)'(S)) begin
        count[s] <= CW'(S);
      end else begin
        count[s] <= total[CW-1:0];
      end
    end

    // Slots in arrival order, word 0 first
    for (genvar j = 0; j < S; j++) begin : g_slot
      logic take0;
      logic take1;
      logic slot_clk;

      assign take0 = valid0 && (base == (CW + 1)'(j));
      assign take1 = valid1 && (base + (CW + 1)'(valid0) == (CW + 1)'(j));

      logic [BROADCAST_BITS-1:0] stored;

      tmc_clock_gate u_gate (
        .clk       (clk),
        .enable    (take0 || take1),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        stored <= take0 ? data0 : data1;
      end

      assign fill[S*s + j] = stored;
    end
  end

  // Active bank and identifier copy
  logic swap_clk;

  tmc_clock_gate u_swap_gate (
    .clk       (clk),
    .enable    (swap || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (swap_clk)
  );

  logic [SLOTS-1:0][STUB_ID_BITS-1:0] stub_id;

  for (genvar m = 0; m < SLOTS; m++) begin : g_active
    always_ff @(posedge swap_clk) begin
      if (!rst_n) begin
        held[m] <= 1'b0;
      end else begin
        held[m] <= (m % S) < int'(count[m / S]);
      end
    end

    always_ff @(posedge swap_clk) begin
      stub_phi[m] <= fill[m][PHI_BITS-1:0] - lane_center;
      stub_eta[m] <= fill[m][PHI_BITS +: ETA_BITS];
      stub_id[m]  <= fill[m][BROADCAST_BITS-1 -: STUB_ID_BITS];
      dup_id[m]   <= stub_id[m];
    end
  end

endmodule
