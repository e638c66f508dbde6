// ============================================================================
// tmc_trk_in.sv : track input register and crossing phase
// ============================================================================

module tmc_trk_in
  import tmc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    xing_sof,
  input  logic                    trk_valid,
  input  logic [TRACK_BITS-1:0]   trk_data,

  input  logic [PHI_BITS-1:0]     lane_center,
  input  logic [7:0]              tqmin,

  // Crossing phase
  output logic [4:0]              tick,
  output logic                    sof,
  output logic [1:0]              bank,

  // Intake, cycle 2
  output logic                    in_valid,
  output logic [4:0]              in_slot,
  output logic [9:0]              in_pt,
  output logic [PHI_BITS-1:0]     in_phi,
  output logic [ETA_BITS-1:0]     in_eta,
  output logic                    in_charge,
  output logic [7:0]              in_index,
  output logic [1:0]              in_col,
  output logic [2:0]              in_row,

  // Propagation inputs, cycle 3
  output logic                    p_valid,
  output logic [4:0]              p_slot,
  output logic [1:0]              p_bank,
  output logic                    p_tq_ok,
  output logic signed [15:0]      p_curv,
  output logic signed [9:0]       p_z0,
  output logic signed [ETA_BITS-1:0] p_eta,
  output logic signed [PHI_BITS-1:0] p_phi_loc
);

  // Input registers
  logic                        valid_q;
  logic signed [15:0]          curv;
  logic [9:0]                  pt;
  logic [PHI_BITS-1:0]         phi;
  logic signed [ETA_BITS-1:0]  eta;
  logic signed [9:0]           z0;
  logic [7:0]                  tq;
  logic [7:0]                  index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sof     <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      sof     <= xing_sof;
      valid_q <= trk_valid;
    end
  end

  always_ff @(posedge clk) begin
    curv  <= trk_data[15:0];
    pt    <= trk_data[31:22];
    phi   <= trk_data[45:32];
    eta   <= trk_data[59:48];
    z0    <= trk_data[73:64];
    tq    <= trk_data[87:80];
    index <= trk_data[95:88];
  end

  // Crossing phase
  // tick counts cycles from the crossing strobe register, so tick is 0 in
  // cycle 2 of a crossing, where track 0 sits in the input register.
  logic running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      tick    <= 5'd0;
      bank    <= 2'd0;
    end else begin
      if (sof) begin
        running <= 1'b1;
      end

      if (sof) begin
        tick <= 5'd1;
      end else if (running) begin
        tick <= (tick == 5'(CROSSING_CYCLES - 1)) ? 5'd0 : tick + 5'd1;
      end

      if (tick == 5'(CROSSING_CYCLES - 1)) begin
        bank <= (bank == 2'd2) ? 2'd0 : bank + 2'd1;
      end
    end
  end

  // Intake fields
  logic signed [PHI_BITS-1:0]  phi_loc;
  logic signed [5:0]           col_raw;

  assign in_valid  = valid_q;
  assign in_slot   = tick;
  assign in_pt     = pt;
  assign in_phi    = phi;
  assign in_eta    = eta;
  assign in_charge = curv[15];
  assign in_index  = index;

  // Lane-local azimuth
  assign phi_loc = phi - lane_center;

  // Isolation bin
  assign col_raw = 6'($signed(phi_loc[13:9])) + 6'sd2;

  always_comb begin
    if (col_raw < 0) begin
      in_col = 2'd0;
    end else if (col_raw > 6'sd3) begin
      in_col = 2'd3;
    end else begin
      in_col = col_raw[1:0];
    end

    in_row = isolation_row(eta);
  end

  // Propagation stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= valid_q;
    end
  end

  always_ff @(posedge clk) begin
    p_slot    <= tick;
    p_bank    <= bank;
    p_tq_ok   <= tq >= tqmin;
    p_curv    <= curv;
    p_z0      <= z0;
    p_eta     <= eta;
    p_phi_loc <= phi_loc;
  end

endmodule
