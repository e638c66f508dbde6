// ============================================================================
// tmc_cand_buf.sv : candidate buffer and muon readout
// ============================================================================

module tmc_cand_buf
  import tmc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Crossing phase strobes
  input  logic [1:0]                   bank,
  input  logic                         tally,
  input  logic                         prime,
  input  logic                         start,

  // Intake, cycle 2
  input  logic                         in_valid,
  input  logic [4:0]                   in_slot,
  input  logic [9:0]                   in_pt,
  input  logic [PHI_BITS-1:0]          in_phi,
  input  logic [ETA_BITS-1:0]          in_eta,
  input  logic                         in_charge,
  input  logic [7:0]                   in_index,
  input  logic [1:0]                   in_col,

  // Quality, cycle 9
  input  logic                         q_valid,
  input  logic [4:0]                   q_slot,
  input  logic [1:0]                   q_bank,
  input  logic [QUALITY_BITS-1:0]      quality,

  // Survivors of the crossing
  input  logic [TRACKS-1:0]            survivors,

  // Isolation
  output logic [1:0]                   read_bank,
  output logic                         advance,
  output logic [7:0]                   read_ptc,
  output logic [1:0]                   read_col,
  output logic [2:0]                   read_row,
  input  logic [5:0]                   iso,

  // Tile pins
  input  logic [4:0]                   cand_first,
  output logic                         cand_valid,
  output logic [MUON_BITS-1:0]         cand_data
);

  localparam int LANE_LSB  = 52;
  localparam int LANE_BITS = 4;

  localparam int BANKS      = 3;
  localparam int TRACK_INFO = 10 + PHI_BITS + ETA_BITS + 1 + 8;
  localparam int ENTRY_BITS = TRACK_INFO + 2;
  localparam int ETA_LSB    = 2 + 10 + PHI_BITS;

  // Entry fields: index, charge, eta, phi, pt, column. The isolation row
  // is not stored: it is a function of the stored pseudorapidity alone
  // and is taken from it again at the read (isolation_row).
  logic [BANKS-1:0][TRACKS-1:0][ENTRY_BITS-1:0]   entry;
  logic [BANKS-1:0][TRACKS-1:0][QUALITY_BITS-1:0] entry_quality;
  logic [ENTRY_BITS-1:0]                          in_entry;

  assign in_entry = {in_index, in_charge, in_eta, in_phi, in_pt, in_col};

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar e = 0; e < TRACKS; e++) begin : g_entry
      logic track_clk;
      logic quality_clk;

      tmc_clock_gate u_track_gate (
        .clk       (clk),
        .enable    (in_valid && (bank == 2'(b)) && (in_slot == 5'(e))),
        .scan_en   (scan_en),
        .gated_clk (track_clk)
      );

      tmc_clock_gate u_quality_gate (
        .clk       (clk),
        .enable    (q_valid && (q_bank == 2'(b)) && (q_slot == 5'(e))),
        .scan_en   (scan_en),
        .gated_clk (quality_clk)
      );

      logic [ENTRY_BITS-1:0]   stored_entry;
      logic [QUALITY_BITS-1:0] stored_quality;

      always_ff @(posedge track_clk) begin
        stored_entry <= in_entry;
      end

      always_ff @(posedge quality_clk) begin
        stored_quality <= quality;
      end

      assign entry[b][e]         = stored_entry;
      assign entry_quality[b][e] = stored_quality;
    end
  end

  // Readout control
  // The pipeline is primed in cycles 37 to 39 and then advances once per
  // output slot from the tile's first slot to slot 23. The first slot is
  // taken from the pins at the end of cycle 39, its first cycle there.
  logic [4:0]        first;
  logic [4:0]        out_slot;
  logic              reading;
  logic              window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading  <= 1'b0;
      out_slot <= '0;
      first    <= '0;
    end else if (start) begin
      reading  <= 1'b1;
      out_slot <= '0;
      first    <= cand_first;
    end else if (reading) begin
      reading  <= (out_slot != 5'(TRACKS - 1));
      out_slot <= out_slot + 5'd1;
    end
  end

  assign window  = reading && (out_slot >= first);
  assign advance = prime || window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank <= '0;
    end else if (tally) begin
      read_bank <= (bank == 2'd0) ? 2'd2 : bank - 2'd1;
    end
  end

  // Pick the next survivor in track order
  logic [TRACKS-1:0] remaining;
  logic [TRACKS-1:0] pick;
  logic [TRACKS-1:0] p1_pick;
  logic              p1_valid;

  assign pick = remaining & (~remaining + TRACKS'(1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
      p1_valid  <= 1'b0;
    end else begin
      if (tally) begin
        remaining <= survivors;
      end else if (advance) begin
        remaining <= remaining & ~pick;
      end

      if (advance) begin
        p1_valid <= |remaining;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      p1_pick <= pick;
    end
  end

  // Entry read
  logic [TRACKS-1:0][ENTRY_BITS-1:0]   bank_entry;
  logic [TRACKS-1:0][QUALITY_BITS-1:0] bank_quality;
  logic [ENTRY_BITS-1:0]               read_entry;
  logic [QUALITY_BITS-1:0]             read_quality;

  always_comb begin
    case (read_bank)
      2'd0: begin
        bank_entry   = entry[0];
        bank_quality = entry_quality[0];
      end
      2'd1: begin
        bank_entry   = entry[1];
        bank_quality = entry_quality[1];
      end
      default: begin
        bank_entry   = entry[2];
        bank_quality = entry_quality[2];
      end
    endcase
  end

  always_comb begin
    read_entry   = '0;
    read_quality = '0;
    for (int e = 0; e < TRACKS; e++) begin
      read_entry   = read_entry | ({ENTRY_BITS{p1_pick[e]}} & bank_entry[e]);
      read_quality = read_quality | ({QUALITY_BITS{p1_pick[e]}} & bank_quality[e]);
    end
  end

  logic                    p2_valid;
  logic [TRACK_INFO-1:0]   p2_info;
  logic [QUALITY_BITS-1:0] p2_quality;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else if (advance) begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      p2_info    <= read_entry[ENTRY_BITS-1 -: TRACK_INFO];
      p2_quality <= read_quality;
      read_col   <= read_entry[1:0];
      read_row   <= isolation_row(read_entry[ETA_LSB +: ETA_BITS]);
    end
  end

  assign read_ptc = p2_info[9:2];

  // Isolation stage
  logic                    p3_valid;
  logic [TRACK_INFO-1:0]   p3_info;
  logic [QUALITY_BITS-1:0] p3_quality;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
    end else if (advance) begin
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      p3_info    <= p2_info;
      p3_quality <= p2_quality;
    end
  end

  // Output register
  logic                                emit;
  logic [MUON_BITS-LANE_BITS-1:0]      word;
  logic [MUON_BITS-LANE_BITS-1:0]      word_q;
  logic [7:0]           out_index;
  logic                 out_charge;
  logic [ETA_BITS-1:0]  out_eta;
  logic [PHI_BITS-1:0]  out_phi;
  logic [9:0]           out_pt;

  assign {out_index, out_charge, out_eta, out_phi, out_pt} = p3_info;

  assign emit = window && p3_valid;
  assign word = {out_index, iso, p3_quality, out_charge, out_eta, out_phi, out_pt};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    word_q <= emit ? word : '0;
  end

  // The top fills in the lane
  assign cand_data = {word_q[MUON_BITS-LANE_BITS-1 -: 8], LANE_BITS'(0), word_q[LANE_LSB-1:0]};

endmodule
