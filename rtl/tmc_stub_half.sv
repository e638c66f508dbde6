// ============================================================================
// tmc_stub_half.sv : stub broadcast stage for one half of the words
// ============================================================================

// One copy stands in each horizontal space between the tile rows and along
// the north and south edges. It holds one station pair's half of the
// broadcast (four words) and the matching valid bits of every tile that
// faces that space: the tiles above it, below it, or both.

module tmc_stub_half
  import tmc_pkg::*;
#(
  parameter int TILES = ROW_TILES
)(
  input  logic                                          clk,
  input  logic                                          rst_n,

  input  logic [TILES-1:0][HALF_WORDS-1:0]                in_valid,
  input  logic [HALF_WORDS*BROADCAST_BITS-1:0]            in_data,

  output logic [TILES-1:0][HALF_WORDS-1:0]                tile_stb_valid,
  output logic [HALF_WORDS*BROADCAST_BITS-1:0]            tile_stb_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_stb_valid <= '0;
    end else begin
      tile_stb_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    tile_stb_data <= in_data;
  end

endmodule
