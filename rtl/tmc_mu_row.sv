// ============================================================================
// tmc_mu_row.sv : muon OR stage and lane encoder for one row of tiles
// ============================================================================

module tmc_mu_row
  import tmc_pkg::*;
#(
  parameter int ROW = 0
)(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic [ROW_TILES-1:0]                  cand_valid,
  input  logic [ROW_TILES-1:0][MUON_BITS-1:0]   cand_data,

  output logic                                  row_valid,
  output logic [MUON_BITS-1:0]                  row_data
);

  localparam int LANE_BITS = 4;
  localparam int LANE_LSB  = 52;

  // --------------------------------------------------------------------------
  // Lane encoder
  // --------------------------------------------------------------------------

  logic [LANE_BITS-1:0][ROW_TILES-1:0] lane_select;
  logic [LANE_BITS-1:0]                lane;
  logic [MUON_BITS-1:0]                merged;

  genvar b;
  genvar c;
  generate
    for (b = 0; b < LANE_BITS; b++) begin : g_lane_bit
      for (c = 0; c < ROW_TILES; c++) begin : g_tile
        assign lane_select[b][c] = cand_valid[c] & 1'((row_lane(ROW, c) >> b) % 2);
      end

      assign lane[b] = |lane_select[b];
    end

    // --------------------------------------------------------------------------
    // OR of the row's muon words
    // --------------------------------------------------------------------------

    // The tiles leave the lane field zero
    for (b = 0; b < MUON_BITS; b++) begin : g_bit
      if (b >= LANE_LSB && b < LANE_LSB + LANE_BITS) begin : g_lane_field
        assign merged[b] = lane[b-LANE_LSB];
      end else begin : g_or
        logic [ROW_TILES-1:0] column;

        for (c = 0; c < ROW_TILES; c++) begin : g_tile
          assign column[c] = cand_data[c][b];
        end

        assign merged[b] = |column;
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Row register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= |cand_valid;
    end
  end

  always_ff @(posedge clk) begin
    row_data <= merged;
  end

endmodule
