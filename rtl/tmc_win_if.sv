// ============================================================================
// tmc_win_if.sv : window SRAM port and window register
// ============================================================================

module tmc_win_if
  import tmc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // Tile pins
  input  logic                               trk_valid,
  input  logic [7:0]                         trk_addr,
  input  logic                               par_wr,
  input  logic [4:0]                         par_addr,
  input  logic [7:0]                         par_wdata,

  // SRAM
  output logic                               win_ce,
  output logic                               win_we,
  output logic [7:0]                         win_addr,
  input  logic [WINDOW_BITS-1:0]             win_rdata,

  // Window fields, cycle 4
  output logic [WINDOW_BITS-1:0]             window,
  output logic [STATIONS-1:0][11:0]          off,
  output logic [STATIONS-1:0][7:0]           hw_phi,
  output logic [STATIONS-1:0][5:0]           hw_eta,
  output logic [STATIONS-1:0][5:0]           rsig
);

  localparam logic [4:0] ADDR_TABLE_WRITE = 5'd20;
  localparam logic [4:0] ADDR_TABLE_READ  = 5'd21;

  // Table commands
  logic table_write;
  logic table_read;

  assign table_write = par_wr && (par_addr == ADDR_TABLE_WRITE);
  assign table_read  = par_wr && (par_addr == ADDR_TABLE_READ);

  // SRAM address register
  // The track address is taken from the pins in the track's first tile cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_ce <= 1'b0;
      win_we <= 1'b0;
    end else begin
      win_ce <= trk_valid || table_write || table_read;
      win_we <= table_write;
    end
  end

  always_ff @(posedge clk) begin
    if (table_write || table_read) begin
      win_addr <= par_wdata;
    end else begin
      win_addr <= trk_addr;
    end
  end

  // Read data follows the SRAM cycle by one
  logic read_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= win_ce && !win_we;
    end
  end

  // Window register
  // Loaded only after a real read, since the SRAM drives unknown data after
  // a cycle without chip enable.
  logic window_clk;

  tmc_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (read_done),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window <= win_rdata;
  end

  // Field unpacking
  for (genvar s = 0; s < STATIONS; s++) begin : g_field
    assign off[s]    = window[32*s +: 12];
    assign hw_phi[s] = window[32*s + 12 +: 8];
    assign hw_eta[s] = window[32*s + 20 +: 6];
    assign rsig[s]   = window[32*s + 26 +: 6];
  end

endmodule
