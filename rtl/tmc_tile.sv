// ============================================================================
// tmc_tile.sv : lane tile of the track-to-muon correlator
// ============================================================================

module tmc_tile
  import tmc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic [1:0]                            scan_in,
  output logic [1:0]                            scan_out,

  input  logic                                  xing_sof,
  input  logic                                  trk_valid,
  input  logic [TRACK_BITS-1:0]                 trk_data,
  input  logic [2*STATIONS-1:0]                 stb_valid,
  input  logic [2*STATIONS*BROADCAST_BITS-1:0]  stb_data,

  output logic                                  win_ce,
  output logic                                  win_we,
  output logic [7:0]                            win_addr,
  output logic [WINDOW_BITS-1:0]                win_wdata,
  input  logic [WINDOW_BITS-1:0]                win_rdata,

  input  logic                                  par_wr,
  input  logic [4:0]                            par_addr,
  input  logic [31:0]                           par_wdata,
  output logic [WINDOW_BITS-1:0]                par_rdata,

  output logic [SLOTS-1:0]                      dup_owned,
  output logic [SLOTS*STUB_ID_BITS-1:0]         dup_id,
  output logic [SLOTS*QUALITY_BITS-1:0]         dup_quality,
  input  logic [SLOTS-1:0]                      dup_cancel,
  input  logic [SLOTS-1:0]                      dup_prev_owned,
  input  logic [SLOTS*STUB_ID_BITS-1:0]         dup_prev_id,
  input  logic [SLOTS*QUALITY_BITS-1:0]         dup_prev_quality,
  output logic [SLOTS-1:0]                      dup_prev_cancel,

  output logic [4:0]                            cand_count,
  input  logic [4:0]                            cand_first,
  output logic                                  cand_valid,
  output logic [MUON_BITS-1:0]                  cand_data
);

  // Scan chains are stitched in the netlist
  assign scan_out = 2'b00;

  // Reset register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ==========================================================================
  // Parameters
  // ==========================================================================

  logic [STATIONS-1:0][9:0]   kphi;
  logic [STATIONS-1:0][9:0]   keta;
  logic [QUALITY_BITS-1:0]    qmin;
  logic [7:0]                 tqmin;
  logic [PHI_BITS-1:0]        lane_center;

  tmc_params u_params (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .par_wr      (par_wr),
    .par_addr    (par_addr),
    .par_wdata   (par_wdata),
    .kphi        (kphi),
    .keta        (keta),
    .qmin        (qmin),
    .tqmin       (tqmin),
    .lane_center (lane_center),
    .table_word  (win_wdata)
  );

  // ==========================================================================
  // Track intake and crossing phase
  // ==========================================================================

  logic [4:0]                  tick;
  logic                        sof;
  logic [1:0]                  bank;

  logic                        in_valid;
  logic [4:0]                  in_slot;
  logic [9:0]                  in_pt;
  logic [PHI_BITS-1:0]         in_phi;
  logic [ETA_BITS-1:0]         in_eta;
  logic                        in_charge;
  logic [7:0]                  in_index;
  logic [1:0]                  in_col;
  logic [2:0]                  in_row;

  logic                        s3_valid;
  logic [4:0]                  s3_slot;
  logic [1:0]                  s3_bank;
  logic                        s3_tq_ok;
  logic signed [15:0]          s3_curv;
  logic signed [9:0]           s3_z0;
  logic signed [ETA_BITS-1:0]  s3_eta;
  logic signed [PHI_BITS-1:0]  s3_phi_loc;

  tmc_trk_in u_trk_in (
    .clk         (clk),
    .rst_n       (reset_n),
    .xing_sof    (xing_sof),
    .trk_valid   (trk_valid),
    .trk_data    (trk_data),
    .lane_center (lane_center),
    .tqmin       (tqmin),
    .tick        (tick),
    .sof         (sof),
    .bank        (bank),
    .in_valid    (in_valid),
    .in_slot     (in_slot),
    .in_pt       (in_pt),
    .in_phi      (in_phi),
    .in_eta      (in_eta),
    .in_charge   (in_charge),
    .in_index    (in_index),
    .in_col      (in_col),
    .in_row      (in_row),
    .p_valid     (s3_valid),
    .p_slot      (s3_slot),
    .p_bank      (s3_bank),
    .p_tq_ok     (s3_tq_ok),
    .p_curv      (s3_curv),
    .p_z0        (s3_z0),
    .p_eta       (s3_eta),
    .p_phi_loc   (s3_phi_loc)
  );

  // Phase strobes, named by crossing cycle (tick is the cycle less 2)
  logic swap;
  logic export_now;
  logic restart;
  logic tally;
  logic prime;
  logic start;

  assign swap       = (tick == 5'd3);
  assign export_now = (tick == 5'd5);
  assign restart    = (tick == 5'd7);
  assign tally      = (tick == 5'd8);
  assign prime      = (tick == 5'd9) || (tick == 5'd10) || (tick == 5'd11);
  assign start      = (tick == 5'd11);

  // ==========================================================================
  // Window SRAM
  // ==========================================================================

  logic [STATIONS-1:0][11:0]  off;
  logic [STATIONS-1:0][7:0]   hw_phi;
  logic [STATIONS-1:0][5:0]   hw_eta;
  logic [STATIONS-1:0][5:0]   rsig;

  tmc_win_if u_win_if (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .trk_valid (trk_valid),
    .trk_addr  ({trk_data[15:12], trk_data[59:56]}),
    .par_wr    (par_wr),
    .par_addr  (par_addr),
    .par_wdata (par_wdata[7:0]),
    .win_ce    (win_ce),
    .win_we    (win_we),
    .win_addr  (win_addr),
    .win_rdata (win_rdata),
    .window    (par_rdata),
    .off       (off),
    .hw_phi    (hw_phi),
    .hw_eta    (hw_eta),
    .rsig      (rsig)
  );

  // ==========================================================================
  // Propagation
  // ==========================================================================

  logic                                s6_valid;
  logic [4:0]                          s6_slot;
  logic [1:0]                          s6_bank;
  logic                                s6_tq_ok;
  logic [STATIONS-1:0][15:0]           s6_pred_phi;
  logic [STATIONS-1:0][ETA_BITS-1:0]   s6_pred_eta;
  logic [STATIONS-1:0][7:0]            s6_hw_phi;
  logic [STATIONS-1:0][5:0]            s6_hw_eta;
  logic [STATIONS-1:0][5:0]            s6_rsig;

  tmc_prop u_prop (
    .clk        (clk),
    .rst_n      (reset_n),
    .kphi       (kphi),
    .keta       (keta),
    .in_valid   (s3_valid),
    .in_slot    (s3_slot),
    .in_bank    (s3_bank),
    .in_tq_ok   (s3_tq_ok),
    .in_curv    (s3_curv),
    .in_z0      (s3_z0),
    .in_eta     (s3_eta),
    .in_phi_loc (s3_phi_loc),
    .off        (off),
    .hw_phi     (hw_phi),
    .hw_eta     (hw_eta),
    .rsig       (rsig),
    .out_valid  (s6_valid),
    .out_slot   (s6_slot),
    .out_bank   (s6_bank),
    .out_tq_ok  (s6_tq_ok),
    .pred_phi   (s6_pred_phi),
    .pred_eta   (s6_pred_eta),
    .out_hw_phi (s6_hw_phi),
    .out_hw_eta (s6_hw_eta),
    .out_rsig   (s6_rsig)
  );

  // ==========================================================================
  // Stub banks
  // ==========================================================================

  logic [SLOTS-1:0]                    held;
  logic [SLOTS-1:0][PHI_BITS-1:0]      stub_phi;
  logic [SLOTS-1:0][ETA_BITS-1:0]      stub_eta;

  tmc_stub_buf u_stub_buf (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .lane_center (lane_center),
    .swap        (swap),
    .stb_valid   (stb_valid),
    .stb_data    (stb_data),
    .held        (held),
    .stub_phi    (stub_phi),
    .stub_eta    (stub_eta),
    .dup_id      (dup_id)
  );

  // ==========================================================================
  // Comparison and score
  // ==========================================================================

  logic                          s7_valid;
  logic [4:0]                    s7_slot;
  logic [1:0]                    s7_bank;
  logic                          s7_tq_ok;
  logic [SLOTS-1:0]              s7_window;
  logic [SLOTS-1:0][7:0]         s7_adphi;
  logic [STATIONS-1:0][5:0]      s7_rsig;

  tmc_match u_match (
    .clk       (clk),
    .rst_n     (reset_n),
    .held      (held),
    .stub_phi  (stub_phi),
    .stub_eta  (stub_eta),
    .in_valid  (s6_valid),
    .in_slot   (s6_slot),
    .in_bank   (s6_bank),
    .in_tq_ok  (s6_tq_ok),
    .pred_phi  (s6_pred_phi),
    .pred_eta  (s6_pred_eta),
    .hw_phi    (s6_hw_phi),
    .hw_eta    (s6_hw_eta),
    .rsig      (s6_rsig),
    .out_valid (s7_valid),
    .out_slot  (s7_slot),
    .out_bank  (s7_bank),
    .out_tq_ok (s7_tq_ok),
    .in_window (s7_window),
    .adphi     (s7_adphi),
    .out_rsig  (s7_rsig)
  );

  logic                          s9_valid;
  logic [4:0]                    s9_slot;
  logic [1:0]                    s9_bank;
  logic                          s9_tq_ok;
  logic [SLOTS-1:0]              s9_best;
  logic [STATIONS-1:0][7:0]      s9_term;

  tmc_score u_score (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_valid  (s7_valid),
    .in_slot   (s7_slot),
    .in_bank   (s7_bank),
    .in_tq_ok  (s7_tq_ok),
    .in_window (s7_window),
    .adphi     (s7_adphi),
    .rsig      (s7_rsig),
    .out_valid (s9_valid),
    .out_slot  (s9_slot),
    .out_bank  (s9_bank),
    .out_tq_ok (s9_tq_ok),
    .best      (s9_best),
    .term      (s9_term)
  );

  // ==========================================================================
  // Quality and ownership
  // ==========================================================================

  logic [QUALITY_BITS-1:0]   quality;
  logic                      candidate;

  tmc_quality u_quality (
    .valid     (s9_valid),
    .tq_ok     (s9_tq_ok),
    .best      (s9_best),
    .term      (s9_term),
    .qmin      (qmin),
    .quality   (quality),
    .candidate (candidate)
  );

  logic [TRACKS-1:0]         survivors;
  logic [SLOTS-1:0]          own_cancel;
  logic [SLOTS-1:0]          cancel;

  // Duplicate check against the previous lane, whose export enters
  // unregistered: it leaves that tile's registers in cycle 34 and is
  // compared and registered here within the cycle, as in the schedule.
  // This lane loses a tie. The next lane's tile returns the cancels of
  // this lane's slots on dup_cancel.
  tmc_dedup u_dedup (
    .clk       (clk),
    .owned_a   (dup_prev_owned),
    .id_a      (dup_prev_id),
    .quality_a (dup_prev_quality),
    .cancel_a  (dup_prev_cancel),
    .owned_b   (dup_owned),
    .id_b      (dup_id),
    .quality_b (dup_quality),
    .cancel_b  (own_cancel)
  );

  assign cancel = dup_cancel | own_cancel;

  tmc_resolve u_resolve (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .restart     (restart),
    .export_now  (export_now),
    .tally       (tally),
    .slot        (s9_slot),
    .candidate   (candidate),
    .quality     (quality),
    .best        (s9_best),
    .dup_owned   (dup_owned),
    .dup_quality (dup_quality),
    .dup_cancel  (cancel),
    .survivors   (survivors),
    .cand_count  (cand_count)
  );

  // ==========================================================================
  // Isolation and readout
  // ==========================================================================

  logic [1:0]   read_bank;
  logic         advance;
  logic [7:0]   read_ptc;
  logic [1:0]   read_col;
  logic [2:0]   read_row;
  logic [5:0]   iso;

  tmc_iso u_iso (
    .clk       (clk),
    .scan_en   (scan_en),
    .sof       (sof),
    .bank      (bank),
    .in_ptc    (in_pt[9:2]),
    .in_col    (in_col),
    .in_row    (in_row),
    .up_valid  (s3_valid),
    .up_bank   (s3_bank),
    .read_bank (read_bank),
    .advance   (advance),
    .read_ptc  (read_ptc),
    .read_col  (read_col),
    .read_row  (read_row),
    .iso       (iso)
  );

  tmc_cand_buf u_cand_buf (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .bank       (bank),
    .tally      (tally),
    .prime      (prime),
    .start      (start),
    .in_valid   (in_valid),
    .in_slot    (in_slot),
    .in_pt      (in_pt),
    .in_phi     (in_phi),
    .in_eta     (in_eta),
    .in_charge  (in_charge),
    .in_index   (in_index),
    .in_col     (in_col),
    .q_valid    (s9_valid),
    .q_slot     (s9_slot),
    .q_bank     (s9_bank),
    .quality    (quality),
    .survivors  (survivors),
    .read_bank  (read_bank),
    .advance    (advance),
    .read_ptc   (read_ptc),
    .read_col   (read_col),
    .read_row   (read_row),
    .iso        (iso),
    .cand_first (cand_first),
    .cand_valid (cand_valid),
    .cand_data  (cand_data)
  );

endmodule
