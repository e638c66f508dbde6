// ============================================================================
// tmc_pkg.sv : sizes shared by the correlator's levels
// ============================================================================

package tmc_pkg;

  // Sizing
  localparam int STUBS_PER_STATION = 3;
  localparam int STATIONS          = 4;
  localparam int LANES             = 12;
  localparam int SLOTS             = STATIONS * STUBS_PER_STATION;

  // Tile rows of the floorplan
  localparam int TILE_ROWS         = 3;
  localparam int ROW_TILES         = LANES / TILE_ROWS;

  // Crossing frame
  localparam int CROSSING_CYCLES   = 26;
  localparam int TRACKS            = 24;
  localparam int LATENCY           = 43;

  // Word widths
  localparam int TRACK_BITS        = 96;
  localparam int STUB_BITS         = 64;
  localparam int BROADCAST_BITS    = 32;
  localparam int HALF_WORDS        = STATIONS;   // two stations of two words
  localparam int WINDOW_BITS       = 128;
  localparam int MUON_BITS         = 64;
  localparam int PHI_BITS          = 14;
  localparam int ETA_BITS          = 12;
  localparam int QUALITY_BITS      = 9;
  localparam int STUB_ID_BITS      = 6;

  // Lane of the tile in each row and column, rows north to south and
  // columns west to east
  function automatic int row_lane(input int row, input int column);
    int lanes [LANES];
    lanes = '{0, 1, 2, 3,
              11, 8, 7, 4,
              10, 9, 6, 5};
    return lanes[ROW_TILES * row + column];
  endfunction

  // Isolation row of a track: the top five bits of its pseudorapidity,
  // offset by four and held to rows 0 to 7. The track intake bins the
  // track with it, and the candidate buffer takes the row again from the
  // stored pseudorapidity when it reads the candidate out.
  function automatic logic [2:0] isolation_row(input logic [ETA_BITS-1:0] eta);
    logic signed [5:0] row_raw;
    row_raw = 6'($signed(eta[ETA_BITS-1 -: 5])) + 6'sd4;
    if (row_raw < 0) begin
      return 3'd0;
    end else if (row_raw > 6'sd7) begin
      return 3'd7;
    end else begin
      return row_raw[2:0];
    end
  endfunction

endpackage
