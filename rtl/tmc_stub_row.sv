// ============================================================================
// tmc_stub_row.sv : stub broadcast stage for one row of tiles
// ============================================================================

module tmc_stub_row
  import tmc_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,

  input  logic [ROW_TILES-1:0][2*STATIONS-1:0]          in_valid,
  input  logic [2*STATIONS*BROADCAST_BITS-1:0]          in_data,

  output logic [ROW_TILES-1:0][2*STATIONS-1:0]          tile_stb_valid,
  output logic [2*STATIONS*BROADCAST_BITS-1:0]          tile_stb_data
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
