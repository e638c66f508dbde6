// ============================================================================
// tmc_top.sv : track-to-muon correlator, top level
// ============================================================================

module tmc_top
  import tmc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  cfg_clk,
  input  logic                                  cfg_rst_n,

  input  logic                                  trk_sof,
  input  logic [LANES-1:0]                      trk_valid,
  input  logic [LANES*TRACK_BITS-1:0]           trk_data,
  input  logic [2*STATIONS-1:0]                 stb_valid,
  input  logic [2*STATIONS*STUB_BITS-1:0]       stb_data,

  output logic                                  mu_valid,
  output logic [MUON_BITS-1:0]                  mu_data,

  input  logic                                  cfg_req,
  input  logic                                  cfg_we,
  input  logic [15:0]                           cfg_addr,
  input  logic [31:0]                           cfg_wdata,
  output logic                                  cfg_ack,
  output logic [31:0]                           cfg_rdata,

  input  logic                                  scan_en,
  input  logic [2*LANES+1:0]                    scan_in,
  output logic [2*LANES+1:0]                    scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_sync_n;
  logic port_sync_n;
  logic core_rst_n;
  logic port_rst_n;

  tmc_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_sync_n)
  );

  tmc_reset_sync u_cfg_reset (
    .clk         (cfg_clk),
    .async_rst_n (cfg_rst_n),
    .sync_rst_n  (port_sync_n)
  );

  // Two plain flops after each synchronizer, so that every register behind
  // it sees the reset assert on a clock edge as well as release on one
  tmc_reset_stage u_core_reset_stage (
    .clk       (clk),
    .rst_in_n  (core_sync_n),
    .rst_out_n (core_rst_n)
  );

  tmc_reset_stage u_cfg_reset_stage (
    .clk       (cfg_clk),
    .rst_in_n  (port_sync_n),
    .rst_out_n (port_rst_n)
  );

  // --------------------------------------------------------------------------
  // Reset registers by region
  // --------------------------------------------------------------------------

  // Each region takes the core reset through a register placed in it, so
  // that no reset net spans the die. Only the muon output register is
  // cleared by the staged reset directly, so that mu_valid drops before the
  // rest of the pipeline is cleared.
  logic [TILE_ROWS-1:0] row_rst_n;
  logic                 lane_in_rst_n;
  logic [1:0]           stub_rst_n;
  logic                 mu_out_rst_n;
  logic                 cfg_port_rst_n;

  tmc_reset_pipe u_reset_row_0 (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (row_rst_n[0])
  );

  tmc_reset_pipe u_reset_row_1 (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (row_rst_n[1])
  );

  tmc_reset_pipe u_reset_row_2 (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (row_rst_n[2])
  );

  tmc_reset_pipe u_reset_lane_in (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (lane_in_rst_n)
  );

  tmc_reset_pipe u_reset_stub_north (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (stub_rst_n[0])
  );

  tmc_reset_pipe u_reset_stub_south (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (stub_rst_n[1])
  );

  tmc_reset_pipe u_reset_mu_out (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (mu_out_rst_n)
  );

  tmc_reset_pipe u_reset_cfg_port (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (cfg_port_rst_n)
  );

  // ==========================================================================
  // Top units
  // ==========================================================================

  logic                                      tile_xing_sof;
  logic [LANES-1:0]                          tile_trk_valid;
  logic [LANES*TRACK_BITS-1:0]               tile_trk_data;
  logic                                      stub_enable;
  logic [4:0]                                stub_cycle;
  logic                                      count_strobe;
  logic                                      locked;
  logic                                      idle;
  logic [15:0]                               drop_count;
  logic [15:0]                               frame_errors;
  logic                                      run;
  logic                                      clear_drop_count;
  logic                                      clear_frame_errors;
  logic [LANES-1:0][PHI_BITS-1:0]            accept_lo;
  logic [LANES-1:0][PHI_BITS-1:0]            accept_width;
  logic [2*STATIONS-1:0]                     word_valid;
  logic [2*STATIONS-1:0][PHI_BITS-1:0]       word_phi;
  logic [2*STATIONS-1:0][ETA_BITS-1:0]       word_eta;
  logic [LANES-1:0][2*STATIONS-1:0]          route_stb_valid;
  logic [2*STATIONS*BROADCAST_BITS-1:0]      route_stb_data;
  logic [LANES-1:0]                          par_wr;
  logic [4:0]                                par_addr;
  logic [31:0]                               par_wdata;
  logic [LANES-1:0][WINDOW_BITS-1:0]         par_rdata;
  logic [LANES-1:0][SLOTS-1:0]               dup_owned;
  logic [LANES-1:0][SLOTS*STUB_ID_BITS-1:0]  dup_id;
  logic [LANES-1:0][SLOTS*QUALITY_BITS-1:0]  dup_quality;
  logic [LANES-1:0][SLOTS-1:0]               dup_prev_cancel;
  logic [LANES-1:0][4:0]                     cand_count;
  logic [LANES-1:0][4:0]                     cand_first;
  logic [LANES-1:0]                          cand_valid;
  logic [LANES-1:0][MUON_BITS-1:0]           cand_data;
  logic [TILE_ROWS-1:0]                      row_valid;
  logic [TILE_ROWS-1:0][MUON_BITS-1:0]       row_data;

  tmc_lane_in u_lane_in (
    .clk                (clk),
    .rst_n              (lane_in_rst_n),
    .trk_sof            (trk_sof),
    .trk_valid          (trk_valid),
    .trk_data           (trk_data),
    .run                (run),
    .clear_drop_count   (clear_drop_count),
    .clear_frame_errors (clear_frame_errors),
    .tile_xing_sof      (tile_xing_sof),
    .tile_trk_valid     (tile_trk_valid),
    .tile_trk_data      (tile_trk_data),
    .stub_enable        (stub_enable),
    .stub_cycle         (stub_cycle),
    .count_strobe       (count_strobe),
    .locked             (locked),
    .idle               (idle),
    .drop_count         (drop_count),
    .frame_errors       (frame_errors)
  );

  tmc_stub_rx u_stub_rx (
    .clk        (clk),
    .stb_valid  (stb_valid),
    .stb_data   (stb_data),
    .word_valid (word_valid),
    .word_phi   (word_phi),
    .word_eta   (word_eta)
  );

  tmc_stub_route u_stub_route (
    .clk            (clk),
    .channel_rst_n  (stub_rst_n),
    .word_valid     (word_valid),
    .word_phi       (word_phi),
    .word_eta       (word_eta),
    .stub_enable    (stub_enable),
    .stub_cycle     (stub_cycle),
    .accept_lo      (accept_lo),
    .accept_width   (accept_width),
    .tile_stb_valid (route_stb_valid),
    .tile_stb_data  (route_stb_data)
  );

  tmc_mu_out u_mu_out (
    .clk          (clk),
    .rst_n        (mu_out_rst_n),
    .clear_n      (core_rst_n),
    .scan_en      (scan_en),
    .count_strobe (count_strobe),
    .cand_count   (cand_count),
    .cand_first   (cand_first),
    .row_valid    (row_valid),
    .row_data     (row_data),
    .mu_valid     (mu_valid),
    .mu_data      (mu_data)
  );

  // The table is read from lane 3, the tile next to the east strip, so that
  // its 128-bit word stays out of the north band's length.
  localparam int TABLE_READ_LANE = 3;

  tmc_cfg_port #(.READ_LANE(TABLE_READ_LANE)) u_cfg_port (
    .cfg_clk            (cfg_clk),
    .cfg_rst_n          (port_rst_n),
    .cfg_req            (cfg_req),
    .cfg_we             (cfg_we),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .clk                (clk),
    .rst_n              (cfg_port_rst_n),
    .scan_en            (scan_en),
    .idle               (idle),
    .locked             (locked),
    .drop_count         (drop_count),
    .frame_errors       (frame_errors),
    .run                (run),
    .clear_drop_count   (clear_drop_count),
    .clear_frame_errors (clear_frame_errors),
    .accept_lo          (accept_lo),
    .accept_width       (accept_width),
    .par_wr             (par_wr),
    .par_addr           (par_addr),
    .par_wdata          (par_wdata),
    .table_rdata        (par_rdata[TABLE_READ_LANE])
  );

  // ==========================================================================
  // Tile rows
  // ==========================================================================

  logic [LANES-1:0]                                       tile_rst_n;
  logic [LANES-1:0][2*STATIONS-1:0]                       tile_stb_valid;
  logic [LANES-1:0][2*STATIONS*BROADCAST_BITS-1:0]        tile_stb_data;
  logic [TILE_ROWS-1:0][ROW_TILES-1:0][2*STATIONS-1:0]    row_route_valid;
  logic [TILE_ROWS-1:0][ROW_TILES-1:0][2*STATIONS-1:0]    row_stb_valid;
  logic [TILE_ROWS-1:0][2*STATIONS*BROADCAST_BITS-1:0]    row_stb_data;
  logic [1:0][HALF_WORDS*BROADCAST_BITS-1:0]              route_half;
  logic [TILE_ROWS-1:0][ROW_TILES-1:0]                    row_cand_valid;
  logic [TILE_ROWS-1:0][ROW_TILES-1:0][MUON_BITS-1:0]     row_cand_data;

  // Lanes by row and column
  genvar r;
  genvar c;
  generate
    for (r = 0; r < TILE_ROWS; r++) begin : g_row
      for (c = 0; c < ROW_TILES; c++) begin : g_column
        localparam int LANE = row_lane(r, c);

        assign tile_rst_n[LANE]      = row_rst_n[r];
        assign row_route_valid[r][c] = route_stb_valid[LANE];
        assign tile_stb_valid[LANE]  = row_stb_valid[r][c];
        assign tile_stb_data[LANE]   = row_stb_data[r];
        assign row_cand_valid[r][c]  = cand_valid[LANE];
        assign row_cand_data[r][c]   = cand_data[LANE];
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Broadcast stages, one for each half in each space between the rows
  // --------------------------------------------------------------------------

  // The middle row's tiles are mirrored north to south, so each row channel
  // carries one station pair's half for the two rows beside it: stations 2
  // and 3 (the tiles' south pins) between rows 0 and 1, stations 0 and 1
  // (the tiles' north pins) between rows 1 and 2. The north band carries
  // stations 0 and 1 for row 0, the south band stations 2 and 3 for row 2.
  // Every stage is one register, so every tile sees each word in the same
  // cycle as before.
  localparam int HALF_BITS = HALF_WORDS * BROADCAST_BITS;

  logic [ROW_TILES-1:0][HALF_WORDS-1:0]     band_n_valid;
  logic [2*ROW_TILES-1:0][HALF_WORDS-1:0]   channel_n_valid;
  logic [2*ROW_TILES-1:0][HALF_WORDS-1:0]   channel_s_valid;
  logic [ROW_TILES-1:0][HALF_WORDS-1:0]     band_s_valid;
  logic [ROW_TILES-1:0][HALF_WORDS-1:0]     band_n_out;
  logic [2*ROW_TILES-1:0][HALF_WORDS-1:0]   channel_n_out;
  logic [2*ROW_TILES-1:0][HALF_WORDS-1:0]   channel_s_out;
  logic [ROW_TILES-1:0][HALF_WORDS-1:0]     band_s_out;
  logic [1:0][HALF_BITS-1:0]                half_n;
  logic [1:0][HALF_BITS-1:0]                half_s;

  assign route_half = route_stb_data;

  generate
    for (c = 0; c < ROW_TILES; c++) begin : g_half_valid
      assign band_n_valid[c]                = row_route_valid[0][c][HALF_WORDS-1:0];
      assign channel_n_valid[c]             = row_route_valid[0][c][2*HALF_WORDS-1:HALF_WORDS];
      assign channel_n_valid[ROW_TILES + c] = row_route_valid[1][c][2*HALF_WORDS-1:HALF_WORDS];
      assign channel_s_valid[c]             = row_route_valid[1][c][HALF_WORDS-1:0];
      assign channel_s_valid[ROW_TILES + c] = row_route_valid[2][c][HALF_WORDS-1:0];
      assign band_s_valid[c]                = row_route_valid[2][c][2*HALF_WORDS-1:HALF_WORDS];

      assign row_stb_valid[0][c] = {channel_n_out[c],             band_n_out[c]};
      assign row_stb_valid[1][c] = {channel_n_out[ROW_TILES + c], channel_s_out[c]};
      assign row_stb_valid[2][c] = {band_s_out[c],                channel_s_out[ROW_TILES + c]};
    end
  endgenerate

  assign row_stb_data[0] = {half_n[1], half_n[0]};
  assign row_stb_data[1] = {half_n[1], half_s[0]};
  assign row_stb_data[2] = {half_s[1], half_s[0]};

  tmc_stub_half #(.TILES(ROW_TILES)) u_stub_band_n (
    .clk            (clk),
    .rst_n          (row_rst_n[0]),
    .in_valid       (band_n_valid),
    .in_data        (route_half[0]),
    .tile_stb_valid (band_n_out),
    .tile_stb_data  (half_n[0])
  );

  tmc_stub_half #(.TILES(2 * ROW_TILES)) u_stub_channel_n (
    .clk            (clk),
    .rst_n          (row_rst_n[1]),
    .in_valid       (channel_n_valid),
    .in_data        (route_half[1]),
    .tile_stb_valid (channel_n_out),
    .tile_stb_data  (half_n[1])
  );

  tmc_stub_half #(.TILES(2 * ROW_TILES)) u_stub_channel_s (
    .clk            (clk),
    .rst_n          (row_rst_n[1]),
    .in_valid       (channel_s_valid),
    .in_data        (route_half[0]),
    .tile_stb_valid (channel_s_out),
    .tile_stb_data  (half_s[0])
  );

  tmc_stub_half #(.TILES(ROW_TILES)) u_stub_band_s (
    .clk            (clk),
    .rst_n          (row_rst_n[2]),
    .in_valid       (band_s_valid),
    .in_data        (route_half[1]),
    .tile_stb_valid (band_s_out),
    .tile_stb_data  (half_s[1])
  );

  // --------------------------------------------------------------------------
  // Row 0: lanes 0, 1, 2 and 3
  // --------------------------------------------------------------------------

  tmc_mu_row #(.ROW(0)) u_mu_row_0 (
    .clk        (clk),
    .rst_n      (row_rst_n[0]),
    .cand_valid (row_cand_valid[0]),
    .cand_data  (row_cand_data[0]),
    .row_valid  (row_valid[0]),
    .row_data   (row_data[0])
  );

  // --------------------------------------------------------------------------
  // Row 1: lanes 11, 8, 7 and 4
  // --------------------------------------------------------------------------

  tmc_mu_row #(.ROW(1)) u_mu_row_1 (
    .clk        (clk),
    .rst_n      (row_rst_n[1]),
    .cand_valid (row_cand_valid[1]),
    .cand_data  (row_cand_data[1]),
    .row_valid  (row_valid[1]),
    .row_data   (row_data[1])
  );

  // --------------------------------------------------------------------------
  // Row 2: lanes 10, 9, 6 and 5
  // --------------------------------------------------------------------------

  tmc_mu_row #(.ROW(2)) u_mu_row_2 (
    .clk        (clk),
    .rst_n      (row_rst_n[2]),
    .cand_valid (row_cand_valid[2]),
    .cand_data  (row_cand_data[2]),
    .row_valid  (row_valid[2]),
    .row_data   (row_data[2])
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [LANES-1:0]                  win_ce;
  logic [LANES-1:0]                  win_we;
  logic [LANES-1:0][7:0]             win_addr;
  logic [LANES-1:0][WINDOW_BITS-1:0] win_wdata;
  logic [LANES-1:0][WINDOW_BITS-1:0] win_rdata;

  // The top's own scan chains are stitched after synthesis
  assign scan_out[2*LANES+1:2*LANES] = 2'b00;

  // --------------------------------------------------------------------------
  // Lane 0
  // --------------------------------------------------------------------------

  tmc_tile u_tile_0 (
    .clk              (clk),
    .rst_n            (tile_rst_n[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[1:0]),
    .scan_out         (scan_out[1:0]),
    .xing_sof         (tile_xing_sof),
    .trk_valid        (tile_trk_valid[0]),
    .trk_data         (tile_trk_data[TRACK_BITS*0 +: TRACK_BITS]),
    .stb_valid        (tile_stb_valid[0]),
    .stb_data         (tile_stb_data[0]),
    .win_ce           (win_ce[0]),
    .win_we           (win_we[0]),
    .win_addr         (win_addr[0]),
    .win_wdata        (win_wdata[0]),
    .win_rdata        (win_rdata[0]),
    .par_wr           (par_wr[0]),
    .par_addr         (par_addr),
    .par_wdata        (par_wdata),
    .par_rdata        (par_rdata[0]),
    .dup_owned        (dup_owned[0]),
    .dup_id           (dup_id[0]),
    .dup_quality      (dup_quality[0]),
    .dup_cancel       (dup_prev_cancel[1]),
    .dup_prev_owned   (dup_owned[11]),
    .dup_prev_id      (dup_id[11]),
    .dup_prev_quality (dup_quality[11]),
    .dup_prev_cancel  (dup_prev_cancel[0]),
    .cand_count       (cand_count[0]),
    .cand_first       (cand_first[0]),
    .cand_valid       (cand_valid[0]),
    .cand_data        (cand_data[0])
  );

  tmc_window_ram u_ram_0 (
    .clk   (clk),
    .ce    (win_ce[0]),
    .we    (win_we[0]),
    .addr  (win_addr[0]),
    .wdata (win_wdata[0]),
    .rdata (win_rdata[0])
  );

  // --------------------------------------------------------------------------
  // Lane 1
  // --------------------------------------------------------------------------

  tmc_tile u_tile_1 (
    .clk              (clk),
    .rst_n            (tile_rst_n[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:2]),
    .scan_out         (scan_out[3:2]),
    .xing_sof         (tile_xing_sof),
    .trk_valid        (tile_trk_valid[1]),
    .trk_data         (tile_trk_data[TRACK_BITS*1 +: TRACK_BITS]),
    .stb_valid        (tile_stb_valid[1]),
    .stb_data         (tile_stb_data[1]),
    .win_ce           (win_ce[1]),
    .win_we           (win_we[1]),
    .win_addr         (win_addr[1]),
    .win_wdata        (win_wdata[1]),
    .win_rdata        (win_rdata[1]),
    .par_wr           (par_wr[1]),
    .par_addr         (par_addr),
    .par_wdata        (par_wdata),
    .par_rdata        (par_rdata[1]),
    .dup_owned        (dup_owned[1]),
    .dup_id           (dup_id[1]),
    .dup_quality      (dup_quality[1]),
    .dup_cancel       (dup_prev_cancel[2]),
    .dup_prev_owned   (dup_owned[0]),
    .dup_prev_id      (dup_id[0]),
    .dup_prev_quality (dup_quality[0]),
    .dup_prev_cancel  (dup_prev_cancel[1]),
    .cand_count       (cand_count[1]),
    .cand_first       (cand_first[1]),
    .cand_valid       (cand_valid[1]),
    .cand_data        (cand_data[1])
  );

  tmc_window_ram u_ram_1 (
    .clk   (clk),
    .ce    (win_ce[1]),
    .we    (win_we[1]),
    .addr  (win_addr[1]),
    .wdata (win_wdata[1]),
    .rdata (win_rdata[1])
  );

  // --------------------------------------------------------------------------
  // Lane 2
  // --------------------------------------------------------------------------

  tmc_tile u_tile_2 (
    .clk              (clk),
    .rst_n            (tile_rst_n[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4]),
    .xing_sof         (tile_xing_sof),
    .trk_valid        (tile_trk_valid[2]),
    .trk_data         (tile_trk_data[TRACK_BITS*2 +: TRACK_BITS]),
    .stb_valid        (tile_stb_valid[2]),
    .stb_data         (tile_stb_data[2]),
    .win_ce           (win_ce[2]),
    .win_we           (win_we[2]),
    .win_addr         (win_addr[2]),
    .win_wdata        (win_wdata[2]),
    .win_rdata        (win_rdata[2]),
    .par_wr           (par_wr[2]),
    .par_addr         (par_addr),
    .par_wdata        (par_wdata),
    .par_rdata        (par_rdata[2]),
    .dup_owned        (dup_owned[2]),
    .dup_id           (dup_id[2]),
    .dup_quality      (dup_quality[2]),
    .dup_cancel       (dup_prev_cancel[3]),
    .dup_prev_owned   (dup_owned[1]),
    .dup_prev_id      (dup_id[1]),
    .dup_prev_quality (dup_quality[1]),
    .dup_prev_cancel  (dup_prev_cancel[2]),
    .cand_count       (cand_count[2]),
    .cand_first       (cand_first[2]),
    .cand_valid       (cand_valid[2]),
    .cand_data        (cand_data[2])
  );

  tmc_window_ram u_ram_2 (
    .clk   (clk),
    .ce    (win_ce[2]),
    .we    (win_we[2]),
    .addr  (win_addr[2]),
    .wdata (win_wdata[2]),
    .rdata (win_rdata[2])
  );

  // --------------------------------------------------------------------------
  // Lane 3
  // --------------------------------------------------------------------------

  tmc_tile u_tile_3 (
    .clk              (clk),
    .rst_n            (tile_rst_n[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6]),
    .xing_sof         (tile_xing_sof),
    .trk_valid        (tile_trk_valid[3]),
    .trk_data         (tile_trk_data[TRACK_BITS*3 +: TRACK_BITS]),
    .stb_valid        (tile_stb_valid[3]),
    .stb_data         (tile_stb_data[3]),
    .win_ce           (win_ce[3]),
    .win_we           (win_we[3]),
    .win_addr         (win_addr[3]),
    .win_wdata        (win_wdata[3]),
    .win_rdata        (win_rdata[3]),
    .par_wr           (par_wr[3]),
    .par_addr         (par_addr),
    .par_wdata        (par_wdata),
    .par_rdata        (par_rdata[3]),
    .dup_owned        (dup_owned[3]),
    .dup_id           (dup_id[3]),
    .dup_quality      (dup_quality[3]),
    .dup_cancel       (dup_prev_cancel[4]),
    .dup_prev_owned   (dup_owned[2]),
    .dup_prev_id      (dup_id[2]),
    .dup_prev_quality (dup_quality[2]),
    .dup_prev_cancel  (dup_prev_cancel[3]),
    .cand_count       (cand_count[3]),
    .cand_first       (cand_first[3]),
    .cand_valid       (cand_valid[3]),
    .cand_data        (cand_data[3])
  );

  tmc_window_ram u_ram_3 (
    .clk   (clk),
    .ce    (win_ce[3]),
    .we    (win_we[3]),
    .addr  (win_addr[3]),
    .wdata (win_wdata[3]),
    .rdata (win_rdata[3])
  );

  // --------------------------------------------------------------------------
  // Lane 4
  // --------------------------------------------------------------------------

  tmc_tile u_tile_4 (
    .clk              (clk),
    .rst_n            (tile_rst_n[4]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[9:8]),
    .scan_out         (scan_out[9:8]),
    .xing_sof         (tile_xing_sof),
    .trk_valid        (tile_trk_valid[4]),
    .trk_data         (tile_trk_data[TRACK_BITS*4 +: TRACK_BITS]),
    .stb_valid        (tile_stb_valid[4]),
    .stb_data         (tile_stb_data[4]),
    .win_ce           (win_ce[4]),
    .win_we           (win_we[4]),
    .win_addr         (win_addr[4]),
    .win_wdata        (win_wdata[4]),
    .win_rdata        (win_rdata[4]),
    .par_wr           (par_wr[4]),
    .par_addr         (par_addr),
    .par_wdata        (par_wdata),
    .par_rdata        (par_rdata[4]),
    .dup_owned        (dup_owned[4]),
    .dup_id           (dup_id[4]),
    .dup_quality      (dup_quality[4]),
    .dup_cancel       (dup_prev_cancel[5]),
    .dup_prev_owned   (dup_owned[3]),
    .dup_prev_id      (dup_id[3]),
    .dup_prev_quality (dup_quality[3]),
    .dup_prev_cancel  (dup_prev_cancel[4]),
    .cand_count       (cand_count[4]),
    .cand_first       (cand_first[4]),
    .cand_valid       (cand_valid[4]),
    .cand_data        (cand_data[4])
  );

  tmc_window_ram u_ram_4 (
    .clk   (clk),
    .ce    (win_ce[4]),
    .we    (win_we[4]),
    .addr  (win_addr[4]),
    .wdata (win_wdata[4]),
    .rdata (win_rdata[4])
  );

  // --------------------------------------------------------------------------
  // Lane 5
  // --------------------------------------------------------------------------

  tmc_tile u_tile_5 (
    .clk              (clk),
    .rst_n            (tile_rst_n[5]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:10]),
    .scan_out         (scan_out[11:10]),
    .xing_sof         (tile_xing_sof),
    .trk_valid        (tile_trk_valid[5]),
    .trk_data         (tile_trk_data[TRACK_BITS*5 +: TRACK_BITS]),
    .stb_valid        (tile_stb_valid[5]),
    .stb_data         (tile_stb_data[5]),
    .win_ce           (win_ce[5]),
    .win_we           (win_we[5]),
    .win_addr         (win_addr[5]),
    .win_wdata        (win_wdata[5]),
    .win_rdata        (win_rdata[5]),
    .par_wr           (par_wr[5]),
    .par_addr         (par_addr),
    .par_wdata        (par_wdata),
    .par_rdata        (par_rdata[5]),
    .dup_owned        (dup_owned[5]),
    .dup_id           (dup_id[5]),
    .dup_quality      (dup_quality[5]),
    .dup_cancel       (dup_prev_cancel[6]),
    .dup_prev_owned   (dup_owned[4]),
    .dup_prev_id      (dup_id[4]),
    .dup_prev_quality (dup_quality[4]),
    .dup_prev_cancel  (dup_prev_cancel[5]),
    .cand_count       (cand_count[5]),
    .cand_first       (cand_first[5]),
    .cand_valid       (cand_valid[5]),
    .cand_data        (cand_data[5])
  );

  tmc_window_ram u_ram_5 (
    .clk   (clk),
    .ce    (win_ce[5]),
    .we    (win_we[5]),
    .addr  (win_addr[5]),
    .wdata (win_wdata[5]),
    .rdata (win_rdata[5])
  );

  // --------------------------------------------------------------------------
  // Lane 6
  // --------------------------------------------------------------------------

  tmc_tile u_tile_6 (
    .clk              (clk),
    .rst_n            (tile_rst_n[6]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[13:12]),
    .scan_out         (scan_out[13:12]),
    .xing_sof         (tile_xing_sof),
    .trk_valid        (tile_trk_valid[6]),
    .trk_data         (tile_trk_data[TRACK_BITS*6 +: TRACK_BITS]),
    .stb_valid        (tile_stb_valid[6]),
    .stb_data         (tile_stb_data[6]),
    .win_ce           (win_ce[6]),
    .win_we           (win_we[6]),
    .win_addr         (win_addr[6]),
    .win_wdata        (win_wdata[6]),
    .win_rdata        (win_rdata[6]),
    .par_wr           (par_wr[6]),
    .par_addr         (par_addr),
    .par_wdata        (par_wdata),
    .par_rdata        (par_rdata[6]),
    .dup_owned        (dup_owned[6]),
    .dup_id           (dup_id[6]),
    .dup_quality      (dup_quality[6]),
    .dup_cancel       (dup_prev_cancel[7]),
    .dup_prev_owned   (dup_owned[5]),
    .dup_prev_id      (dup_id[5]),
    .dup_prev_quality (dup_quality[5]),
    .dup_prev_cancel  (dup_prev_cancel[6]),
    .cand_count       (cand_count[6]),
    .cand_first       (cand_first[6]),
    .cand_valid       (cand_valid[6]),
    .cand_data        (cand_data[6])
  );

  tmc_window_ram u_ram_6 (
    .clk   (clk),
    .ce    (win_ce[6]),
    .we    (win_we[6]),
    .addr  (win_addr[6]),
    .wdata (win_wdata[6]),
    .rdata (win_rdata[6])
  );

  // --------------------------------------------------------------------------
  // Lane 7
  // --------------------------------------------------------------------------

  tmc_tile u_tile_7 (
    .clk              (clk),
    .rst_n            (tile_rst_n[7]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:14]),
    .scan_out         (scan_out[15:14]),
    .xing_sof         (tile_xing_sof),
    .trk_valid        (tile_trk_valid[7]),
    .trk_data         (tile_trk_data[TRACK_BITS*7 +: TRACK_BITS]),
    .stb_valid        (tile_stb_valid[7]),
    .stb_data         (tile_stb_data[7]),
    .win_ce           (win_ce[7]),
    .win_we           (win_we[7]),
    .win_addr         (win_addr[7]),
    .win_wdata        (win_wdata[7]),
    .win_rdata        (win_rdata[7]),
    .par_wr           (par_wr[7]),
    .par_addr         (par_addr),
    .par_wdata        (par_wdata),
    .par_rdata        (par_rdata[7]),
    .dup_owned        (dup_owned[7]),
    .dup_id           (dup_id[7]),
    .dup_quality      (dup_quality[7]),
    .dup_cancel       (dup_prev_cancel[8]),
    .dup_prev_owned   (dup_owned[6]),
    .dup_prev_id      (dup_id[6]),
    .dup_prev_quality (dup_quality[6]),
    .dup_prev_cancel  (dup_prev_cancel[7]),
    .cand_count       (cand_count[7]),
    .cand_first       (cand_first[7]),
    .cand_valid       (cand_valid[7]),
    .cand_data        (cand_data[7])
  );

  tmc_window_ram u_ram_7 (
    .clk   (clk),
    .ce    (win_ce[7]),
    .we    (win_we[7]),
    .addr  (win_addr[7]),
    .wdata (win_wdata[7]),
    .rdata (win_rdata[7])
  );

  // --------------------------------------------------------------------------
  // Lane 8
  // --------------------------------------------------------------------------

  tmc_tile u_tile_8 (
    .clk              (clk),
    .rst_n            (tile_rst_n[8]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[17:16]),
    .scan_out         (scan_out[17:16]),
    .xing_sof         (tile_xing_sof),
    .trk_valid        (tile_trk_valid[8]),
    .trk_data         (tile_trk_data[TRACK_BITS*8 +: TRACK_BITS]),
    .stb_valid        (tile_stb_valid[8]),
    .stb_data         (tile_stb_data[8]),
    .win_ce           (win_ce[8]),
    .win_we           (win_we[8]),
    .win_addr         (win_addr[8]),
    .win_wdata        (win_wdata[8]),
    .win_rdata        (win_rdata[8]),
    .par_wr           (par_wr[8]),
    .par_addr         (par_addr),
    .par_wdata        (par_wdata),
    .par_rdata        (par_rdata[8]),
    .dup_owned        (dup_owned[8]),
    .dup_id           (dup_id[8]),
    .dup_quality      (dup_quality[8]),
    .dup_cancel       (dup_prev_cancel[9]),
    .dup_prev_owned   (dup_owned[7]),
    .dup_prev_id      (dup_id[7]),
    .dup_prev_quality (dup_quality[7]),
    .dup_prev_cancel  (dup_prev_cancel[8]),
    .cand_count       (cand_count[8]),
    .cand_first       (cand_first[8]),
    .cand_valid       (cand_valid[8]),
    .cand_data        (cand_data[8])
  );

  tmc_window_ram u_ram_8 (
    .clk   (clk),
    .ce    (win_ce[8]),
    .we    (win_we[8]),
    .addr  (win_addr[8]),
    .wdata (win_wdata[8]),
    .rdata (win_rdata[8])
  );

  // --------------------------------------------------------------------------
  // Lane 9
  // --------------------------------------------------------------------------

  tmc_tile u_tile_9 (
    .clk              (clk),
    .rst_n            (tile_rst_n[9]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[19:18]),
    .scan_out         (scan_out[19:18]),
    .xing_sof         (tile_xing_sof),
    .trk_valid        (tile_trk_valid[9]),
    .trk_data         (tile_trk_data[TRACK_BITS*9 +: TRACK_BITS]),
    .stb_valid        (tile_stb_valid[9]),
    .stb_data         (tile_stb_data[9]),
    .win_ce           (win_ce[9]),
    .win_we           (win_we[9]),
    .win_addr         (win_addr[9]),
    .win_wdata        (win_wdata[9]),
    .win_rdata        (win_rdata[9]),
    .par_wr           (par_wr[9]),
    .par_addr         (par_addr),
    .par_wdata        (par_wdata),
    .par_rdata        (par_rdata[9]),
    .dup_owned        (dup_owned[9]),
    .dup_id           (dup_id[9]),
    .dup_quality      (dup_quality[9]),
    .dup_cancel       (dup_prev_cancel[10]),
    .dup_prev_owned   (dup_owned[8]),
    .dup_prev_id      (dup_id[8]),
    .dup_prev_quality (dup_quality[8]),
    .dup_prev_cancel  (dup_prev_cancel[9]),
    .cand_count       (cand_count[9]),
    .cand_first       (cand_first[9]),
    .cand_valid       (cand_valid[9]),
    .cand_data        (cand_data[9])
  );

  tmc_window_ram u_ram_9 (
    .clk   (clk),
    .ce    (win_ce[9]),
    .we    (win_we[9]),
    .addr  (win_addr[9]),
    .wdata (win_wdata[9]),
    .rdata (win_rdata[9])
  );

  // --------------------------------------------------------------------------
  // Lane 10
  // --------------------------------------------------------------------------

  tmc_tile u_tile_10 (
    .clk              (clk),
    .rst_n            (tile_rst_n[10]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[21:20]),
    .scan_out         (scan_out[21:20]),
    .xing_sof         (tile_xing_sof),
    .trk_valid        (tile_trk_valid[10]),
    .trk_data         (tile_trk_data[TRACK_BITS*10 +: TRACK_BITS]),
    .stb_valid        (tile_stb_valid[10]),
    .stb_data         (tile_stb_data[10]),
    .win_ce           (win_ce[10]),
    .win_we           (win_we[10]),
    .win_addr         (win_addr[10]),
    .win_wdata        (win_wdata[10]),
    .win_rdata        (win_rdata[10]),
    .par_wr           (par_wr[10]),
    .par_addr         (par_addr),
    .par_wdata        (par_wdata),
    .par_rdata        (par_rdata[10]),
    .dup_owned        (dup_owned[10]),
    .dup_id           (dup_id[10]),
    .dup_quality      (dup_quality[10]),
    .dup_cancel       (dup_prev_cancel[11]),
    .dup_prev_owned   (dup_owned[9]),
    .dup_prev_id      (dup_id[9]),
    .dup_prev_quality (dup_quality[9]),
    .dup_prev_cancel  (dup_prev_cancel[10]),
    .cand_count       (cand_count[10]),
    .cand_first       (cand_first[10]),
    .cand_valid       (cand_valid[10]),
    .cand_data        (cand_data[10])
  );

  tmc_window_ram u_ram_10 (
    .clk   (clk),
    .ce    (win_ce[10]),
    .we    (win_we[10]),
    .addr  (win_addr[10]),
    .wdata (win_wdata[10]),
    .rdata (win_rdata[10])
  );

  // --------------------------------------------------------------------------
  // Lane 11
  // --------------------------------------------------------------------------

  tmc_tile u_tile_11 (
    .clk              (clk),
    .rst_n            (tile_rst_n[11]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:22]),
    .scan_out         (scan_out[23:22]),
    .xing_sof         (tile_xing_sof),
    .trk_valid        (tile_trk_valid[11]),
    .trk_data         (tile_trk_data[TRACK_BITS*11 +: TRACK_BITS]),
    .stb_valid        (tile_stb_valid[11]),
    .stb_data         (tile_stb_data[11]),
    .win_ce           (win_ce[11]),
    .win_we           (win_we[11]),
    .win_addr         (win_addr[11]),
    .win_wdata        (win_wdata[11]),
    .win_rdata        (win_rdata[11]),
    .par_wr           (par_wr[11]),
    .par_addr         (par_addr),
    .par_wdata        (par_wdata),
    .par_rdata        (par_rdata[11]),
    .dup_owned        (dup_owned[11]),
    .dup_id           (dup_id[11]),
    .dup_quality      (dup_quality[11]),
    .dup_cancel       (dup_prev_cancel[0]),
    .dup_prev_owned   (dup_owned[10]),
    .dup_prev_id      (dup_id[10]),
    .dup_prev_quality (dup_quality[10]),
    .dup_prev_cancel  (dup_prev_cancel[11]),
    .cand_count       (cand_count[11]),
    .cand_first       (cand_first[11]),
    .cand_valid       (cand_valid[11]),
    .cand_data        (cand_data[11])
  );

  tmc_window_ram u_ram_11 (
    .clk   (clk),
    .ce    (win_ce[11]),
    .we    (win_we[11]),
    .addr  (win_addr[11]),
    .wdata (win_wdata[11]),
    .rdata (win_rdata[11])
  );

endmodule
