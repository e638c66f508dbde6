// ============================================================================
// tmc_lane_in.sv : track port registers and crossing frame
// ============================================================================

module tmc_lane_in
  import tmc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             trk_sof,
  input  logic [LANES-1:0]                 trk_valid,
  input  logic [LANES*TRACK_BITS-1:0]      trk_data,

  input  logic                             run,
  input  logic                             clear_drop_count,
  input  logic                             clear_frame_errors,

  output logic                             tile_xing_sof,
  output logic [LANES-1:0]                 tile_trk_valid,
  output logic [LANES*TRACK_BITS-1:0]      tile_trk_data,

  output logic                             stub_enable,
  output logic [4:0]                       stub_cycle,
  output logic                             count_strobe,

  output logic                             locked,
  output logic                             idle,
  output logic [15:0]                      drop_count,
  output logic [15:0]                      frame_errors
);

  localparam int IDLE_CYCLES = 96;

  // Survivor counts reach the tile pins in cycle 37, which is phase 11 of
  // the following crossing
  localparam int COUNT_PHASE = 37 - CROSSING_CYCLES;

  // --------------------------------------------------------------------------
  // Frame phase
  // --------------------------------------------------------------------------

  logic [4:0] phase;
  logic       run_effect;
  logic       in_frame;
  logic [4:0] cycle;
  logic       run_now;

  // The locking trk_sof makes its own cycle the first cycle of the frame
  assign in_frame = locked | trk_sof;
  assign cycle    = locked ? phase : 5'd0;
  assign run_now  = locked ? run_effect : run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked     <= 1'b0;
      phase      <= 5'd0;
      run_effect <= 1'b0;
    end else begin
      if (in_frame) begin
        locked <= 1'b1;
        phase  <= (cycle == 5'(CROSSING_CYCLES - 1)) ? 5'd0 : cycle + 5'd1;
      end
      if (!locked || phase == 5'(CROSSING_CYCLES - 1)) begin
        run_effect <= run;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frame strobes for the next cycle
  // --------------------------------------------------------------------------

  logic take;
  logic drop;
  logic sof_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take          <= 1'b0;
      drop          <= 1'b0;
      sof_error     <= 1'b0;
      tile_xing_sof <= 1'b0;
      stub_enable   <= 1'b0;
      stub_cycle    <= 5'd0;
      count_strobe  <= 1'b0;
    end else begin
      take          <= in_frame & run_now & (cycle < 5'(TRACKS));
      drop          <= in_frame & run_now & (cycle >= 5'(TRACKS));
      sof_error     <= locked & trk_sof & (phase != 5'd0);
      tile_xing_sof <= in_frame & (cycle == 5'd0);
      stub_enable   <= in_frame & run_now;
      stub_cycle    <= cycle;
      count_strobe  <= in_frame & (cycle == 5'(COUNT_PHASE - 1));
    end
  end

  // --------------------------------------------------------------------------
  // Lane port registers
  // --------------------------------------------------------------------------

  // Reserved bits and the low pt bits below the muon pt are not needed
  // by the tiles, so they get no register
  localparam logic [TRACK_BITS-1:0] TRACK_USED = 96'hFFFF_03FF_0FFF_3FFF_FFC0_FFFF;

  logic [LANES-1:0] valid_port;

  always_ff @(posedge clk) begin
    valid_port <= trk_valid;
  end

  genvar b;
  generate
    for (b = 0; b < LANES * TRACK_BITS; b++) begin : g_track_bit
      if (TRACK_USED[b % TRACK_BITS]) begin : g_kept
        always_ff @(posedge clk) begin
          tile_trk_data[b] <= trk_data[b];
        end
      end else begin : g_unused
        assign tile_trk_data[b] = 1'b0;
      end
    end
  endgenerate

  assign tile_trk_valid = valid_port & {LANES{take}};

  // --------------------------------------------------------------------------
  // Dropped track words
  // --------------------------------------------------------------------------

  logic [LANES-1:0]      dropped;
  logic [LANES:0][3:0]   dropped_sum;
  logic [3:0]            drop_lanes;
  logic [16:0]           drop_sum;

  assign dropped        = valid_port & {LANES{drop}};
  assign dropped_sum[0] = 4'd0;

  generate
    for (b = 0; b < LANES; b++) begin : g_dropped
      assign dropped_sum[b+1] = dropped_sum[b] + 4'(dropped[b]);
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_lanes <= 4'd0;
    end else begin
      drop_lanes <= dropped_sum[LANES];
    end
  end

  assign drop_sum = {1'b0, drop_count} + {13'd0, drop_lanes};

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic [16:0] error_sum;

  assign error_sum = {1'b0, frame_errors} + {16'd0, sof_error};

  always_ff @(posedge clk) begin
    if (!rst_n || clear_drop_count) begin
      drop_count <= 16'd0;
    end else begin
      drop_count <= drop_sum[16] ? 16'hffff : drop_sum[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_frame_errors) begin
      frame_errors <= 16'd0;
    end else begin
      frame_errors <= error_sum[16] ? 16'hffff : error_sum[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Idle detection
  // --------------------------------------------------------------------------

  logic [6:0] stopped_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n || run_now) begin
      stopped_cycles <= 7'd0;
    end else if (!idle) begin
      stopped_cycles <= stopped_cycles + 7'd1;
    end
  end

  assign idle = (stopped_cycles == 7'(IDLE_CYCLES));

endmodule
