// ============================================================================
// tmc_prop.sv : track propagation to the stations
// ============================================================================

module tmc_prop
  import tmc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic [STATIONS-1:0][9:0]             kphi,
  input  logic [STATIONS-1:0][9:0]             keta,

  // Track, cycle 3
  input  logic                                 in_valid,
  input  logic [4:0]                           in_slot,
  input  logic [1:0]                           in_bank,
  input  logic                                 in_tq_ok,
  input  logic signed [15:0]                   in_curv,
  input  logic signed [9:0]                    in_z0,
  input  logic signed [ETA_BITS-1:0]           in_eta,
  input  logic signed [PHI_BITS-1:0]           in_phi_loc,

  // Window fields, cycle 4
  input  logic [STATIONS-1:0][11:0]            off,
  input  logic [STATIONS-1:0][7:0]             hw_phi,
  input  logic [STATIONS-1:0][5:0]             hw_eta,
  input  logic [STATIONS-1:0][5:0]             rsig,

  // Predictions and windows, cycle 6
  output logic                                 out_valid,
  output logic [4:0]                           out_slot,
  output logic [1:0]                           out_bank,
  output logic                                 out_tq_ok,
  output logic [STATIONS-1:0][15:0]            pred_phi,
  output logic [STATIONS-1:0][ETA_BITS-1:0]    pred_eta,
  output logic [STATIONS-1:0][7:0]             out_hw_phi,
  output logic [STATIONS-1:0][5:0]             out_hw_eta,
  output logic [STATIONS-1:0][5:0]             out_rsig
);

  // Track delay to meet the window register
  logic                         s4_valid;
  logic [4:0]                   s4_slot;
  logic [1:0]                   s4_bank;
  logic                         s4_tq_ok;
  logic signed [15:0]           s4_curv;
  logic signed [9:0]            s4_z0;
  logic signed [ETA_BITS-1:0]   s4_eta;
  logic signed [PHI_BITS-1:0]   s4_phi_loc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_slot    <= in_slot;
    s4_bank    <= in_bank;
    s4_tq_ok   <= in_tq_ok;
    s4_curv    <= in_curv;
    s4_z0      <= in_z0;
    s4_eta     <= in_eta;
    s4_phi_loc <= in_phi_loc;
  end

  // Products and azimuth base
  logic                                 s5_valid;
  logic [4:0]                           s5_slot;
  logic [1:0]                           s5_bank;
  logic                                 s5_tq_ok;
  logic signed [ETA_BITS-1:0]           s5_eta;
  logic [STATIONS-1:0][17:0]            s5_bend;
  logic [STATIONS-1:0][14:0]            s5_base;
  logic [STATIONS-1:0][13:0]            s5_zterm;
  logic [STATIONS-1:0][7:0]             s5_hw_phi;
  logic [STATIONS-1:0][5:0]             s5_hw_eta;
  logic [STATIONS-1:0][5:0]             s5_rsig;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    s5_slot  <= s4_slot;
    s5_bank  <= s4_bank;
    s5_tq_ok <= s4_tq_ok;
    s5_eta   <= s4_eta;
  end

  for (genvar s = 0; s < STATIONS; s++) begin : g_product
    logic signed [25:0] bend_full;
    logic signed [19:0] zterm_full;

    assign bend_full  = s4_curv * $signed(kphi[s]);
    assign zterm_full = s4_z0 * $signed(keta[s]);

    always_ff @(posedge clk) begin
      s5_bend[s]   <= 18'(bend_full >>> 8);
      s5_base[s]   <= 15'(s4_phi_loc) + 15'($signed(off[s]));
      s5_zterm[s]  <= 14'(zterm_full >>> 6);
      s5_hw_phi[s] <= hw_phi[s];
      s5_hw_eta[s] <= hw_eta[s];
      s5_rsig[s]   <= rsig[s];
    end
  end

  // Saturating sums into the prediction registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_slot  <= s5_slot;
    out_bank  <= s5_bank;
    out_tq_ok <= s5_tq_ok;
  end

  for (genvar s = 0; s < STATIONS; s++) begin : g_sum
    logic signed [18:0] phi_sum;
    logic signed [14:0] eta_sum;

    assign phi_sum = 19'($signed(s5_base[s])) + 19'($signed(s5_bend[s]));
    assign eta_sum = 15'(s5_eta) + 15'($signed(s5_zterm[s]));

    always_ff @(posedge clk) begin
      if (phi_sum > 19'sd32767) begin
        pred_phi[s] <= 16'h7fff;
      end else if (phi_sum < -19'sd32768) begin
        pred_phi[s] <= 16'h8000;
      end else begin
        pred_phi[s] <= phi_sum[15:0];
      end

      if (eta_sum > 15'sd2047) begin
        pred_eta[s] <= 12'h7ff;
      end else if (eta_sum < -15'sd2048) begin
        pred_eta[s] <= 12'h800;
      end else begin
        pred_eta[s] <= eta_sum[11:0];
      end

      out_hw_phi[s] <= s5_hw_phi[s];
      out_hw_eta[s] <= s5_hw_eta[s];
      out_rsig[s]   <= s5_rsig[s];
    end
  end

endmodule
