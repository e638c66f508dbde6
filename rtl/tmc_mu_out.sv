// ============================================================================
// tmc_mu_out.sv : output slot assignment and muon stream register
// ============================================================================

module tmc_mu_out
  import tmc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  clear_n,
  input  logic                                  scan_en,

  input  logic                                  count_strobe,
  input  logic [LANES-1:0][4:0]                 cand_count,
  output logic [LANES-1:0][4:0]                 cand_first,

  input  logic [TILE_ROWS-1:0]                  row_valid,
  input  logic [TILE_ROWS-1:0][MUON_BITS-1:0]   row_data,

  output logic                                  mu_valid,
  output logic [MUON_BITS-1:0]                  mu_data
);

  localparam int COUNTED     = LANES - 1;
  localparam int SUM_BITS    = 9;
  localparam int LEVELS      = 4;

  // --------------------------------------------------------------------------
  // Survivor counts
  // --------------------------------------------------------------------------

  // The last lane's count places no other lane, so it is not kept
  logic                    count_clk;
  logic [COUNTED-1:0][4:0] count;

  tmc_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (count_strobe),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    count <= cand_count[COUNTED-1:0];
  end

  // The first two count loads after a reset carry no crossing and the
  // frame-locking crossing, so both hand every tile the empty slot 24
  logic [1:0] loads;
  logic       hold;
  logic       first_strobe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loads <= 2'd0;
      hold  <= 1'b1;
    end else if (count_strobe) begin
      loads <= (loads == 2'd2) ? loads : loads + 2'd1;
      hold  <= (loads != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_strobe <= 1'b0;
    end else begin
      first_strobe <= count_strobe;
    end
  end

  // --------------------------------------------------------------------------
  // First slot per lane: prefix sum of the counts, clamped at 24
  // --------------------------------------------------------------------------

  logic [LEVELS:0][COUNTED-1:0][SUM_BITS-1:0] prefix;
  logic [LANES-1:0][4:0]                      first;

  genvar l;
  genvar k;
  generate
    for (k = 0; k < COUNTED; k++) begin : g_counts
      assign prefix[0][k] = SUM_BITS'(count[k]);
    end

    for (l = 1; l <= LEVELS; l++) begin : g_level
      for (k = 0; k < COUNTED; k++) begin : g_lane
        localparam int BASE = ((k >> (l - 1)) << (l - 1)) - 1;

        if ((k >> (l - 1)) % 2 == 1) begin : g_add
          assign prefix[l][k] = prefix[l-1][k] + prefix[l-1][BASE];
        end else begin : g_pass
          assign prefix[l][k] = prefix[l-1][k];
        end
      end
    end

    assign first[0] = hold ? 5'(TRACKS) : 5'd0;

    for (k = 1; k < LANES; k++) begin : g_first
      logic full;

      assign full     = hold | (prefix[LEVELS][k-1] >= SUM_BITS'(TRACKS));
      assign first[k] = full ? 5'(TRACKS) : prefix[LEVELS][k-1][4:0];
    end
  endgenerate

  // First slot register
  // Loaded once per crossing, the cycle after the counts, and held for the
  // tiles until the next crossing's value.
  logic first_clk;

  tmc_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (first_strobe),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    cand_first <= first;
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic [MUON_BITS-1:0] merged;

  always_comb begin
    merged = '0;
    for (int r = 0; r < TILE_ROWS; r++) begin
      merged = merged | row_data[r];
    end
  end

  // Cleared by the staged core reset directly, without the region register
  // that the rest of the unit waits for, so that no word leaves once the
  // reset has reached the core.
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      mu_valid <= 1'b0;
      mu_data  <= '0;
    end else begin
      mu_valid <= |row_valid;
      mu_data  <= merged;
    end
  end

endmodule
