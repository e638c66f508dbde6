// ============================================================================
// tmc_pkg.sv : sizes shared by the correlator's levels
// ============================================================================

package tmc_pkg;

  // Sizing
  localparam int STUBS_PER_STATION = 3;
  localparam int STATIONS          = 4;
  localparam int LANES             = 12;
  localparam int SLOTS             = STATIONS * STUBS_PER_STATION;

  // Crossing frame
  localparam int CROSSING_CYCLES   = 26;
  localparam int TRACKS            = 24;
  localparam int LATENCY           = 41;

  // Word widths
  localparam int TRACK_BITS        = 96;
  localparam int STUB_BITS         = 64;
  localparam int BROADCAST_BITS    = 32;
  localparam int WINDOW_BITS       = 128;
  localparam int MUON_BITS         = 64;
  localparam int PHI_BITS          = 14;
  localparam int ETA_BITS          = 12;
  localparam int QUALITY_BITS      = 9;
  localparam int STUB_ID_BITS      = 6;

endpackage
