// ============================================================================
// tmc_stub_route.sv : stub accept bits and broadcast to the tile rows
// ============================================================================

module tmc_stub_route
  import tmc_pkg::*;
(
  input  logic                                      clk,
  input  logic [1:0]                                channel_rst_n,

  input  logic [2*STATIONS-1:0]                     word_valid,
  input  logic [2*STATIONS-1:0][PHI_BITS-1:0]       word_phi,
  input  logic [2*STATIONS-1:0][ETA_BITS-1:0]       word_eta,
  input  logic                                      stub_enable,
  input  logic [4:0]                                stub_cycle,

  input  logic [LANES-1:0][PHI_BITS-1:0]            accept_lo,
  input  logic [LANES-1:0][PHI_BITS-1:0]            accept_width,

  output logic [LANES-1:0][2*STATIONS-1:0]          tile_stb_valid,
  output logic [2*STATIONS*BROADCAST_BITS-1:0]      tile_stb_data
);

  // Stations 0 and 1 travel in one channel and stations 2 and 3 in another,
  // each with its own registers and reset so that placement can keep them
  // apart
  localparam int CHANNELS      = 2;
  localparam int CHANNEL_WORDS = 2 * STATIONS / CHANNELS;

  genvar c;
  genvar k;
  genvar i;
  generate

    // ------------------------------------------------------------------------
    // Accepted range per lane
    // ------------------------------------------------------------------------

    // The test wrap_u14(phi - lo) <= width is made as lo <= phi <= lo + width,
    // with either bound enough where the range passes the end of the circle
    logic [LANES-1:0][PHI_BITS-1:0] accept_hi;
    logic [LANES-1:0]               accept_wraps;

    for (k = 0; k < LANES; k++) begin : g_range
      assign {accept_wraps[k], accept_hi[k]} = {1'b0, accept_lo[k]} + {1'b0, accept_width[k]};
    end

    for (c = 0; c < CHANNELS; c++) begin : g_channel

      // ----------------------------------------------------------------------
      // Accept test per word and lane
      // ----------------------------------------------------------------------

      logic [LANES-1:0][CHANNEL_WORDS-1:0] in_range;

      for (k = 0; k < LANES; k++) begin : g_lane
        for (i = 0; i < CHANNEL_WORDS; i++) begin : g_word
          logic above_lo;
          logic below_hi;

          assign above_lo       = word_phi[CHANNEL_WORDS*c + i] >= accept_lo[k];
          assign below_hi       = word_phi[CHANNEL_WORDS*c + i] <= accept_hi[k];
          assign in_range[k][i] = word_valid[CHANNEL_WORDS*c + i]
                                & (accept_wraps[k] ? (above_lo | below_hi) : (above_lo & below_hi));
        end
      end

      // ----------------------------------------------------------------------
      // Accept, relay and drive stages
      // ----------------------------------------------------------------------

      logic [LANES-1:0][CHANNEL_WORDS-1:0]                accept_valid;
      logic [LANES-1:0][CHANNEL_WORDS-1:0]                relay_valid;
      logic [LANES-1:0][CHANNEL_WORDS-1:0]                drive_valid;
      logic [CHANNEL_WORDS-1:0][PHI_BITS+ETA_BITS-1:0]    accept_word;
      logic [CHANNEL_WORDS-1:0][PHI_BITS+ETA_BITS-1:0]    relay_word;
      logic [CHANNEL_WORDS-1:0][PHI_BITS+ETA_BITS-1:0]    drive_word;
      logic [4:0]                                         accept_cycle;
      logic [4:0]                                         relay_cycle;
      logic [4:0]                                         drive_cycle;

      always_ff @(posedge clk) begin
        if (!channel_rst_n[c]) begin
          accept_valid <= '0;
          relay_valid  <= '0;
          drive_valid  <= '0;
        end else begin
          accept_valid <= in_range & {(LANES*CHANNEL_WORDS){stub_enable}};
          relay_valid  <= accept_valid;
          drive_valid  <= relay_valid;
        end
      end

      always_ff @(posedge clk) begin
        accept_cycle <= stub_cycle;
        relay_word   <= accept_word;
        relay_cycle  <= accept_cycle;
        drive_word   <= relay_word;
        drive_cycle  <= relay_cycle;
      end

      for (i = 0; i < CHANNEL_WORDS; i++) begin : g_payload
        always_ff @(posedge clk) begin
          accept_word[i] <= {word_eta[CHANNEL_WORDS*c + i], word_phi[CHANNEL_WORDS*c + i]};
        end
      end

      // ----------------------------------------------------------------------
      // Broadcast form: word bit, arrival cycle, eta, phi
      // ----------------------------------------------------------------------

      for (k = 0; k < LANES; k++) begin : g_valid
        assign tile_stb_valid[k][CHANNEL_WORDS*c +: CHANNEL_WORDS] = drive_valid[k];
      end

      for (i = 0; i < CHANNEL_WORDS; i++) begin : g_data
        assign tile_stb_data[BROADCAST_BITS*(CHANNEL_WORDS*c + i) +: BROADCAST_BITS] =
          {1'(i % 2), drive_cycle, drive_word[i]};
      end

    end
  endgenerate

endmodule
