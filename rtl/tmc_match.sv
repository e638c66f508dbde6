// ============================================================================
// tmc_match.sv : stub residuals and window tests
// ============================================================================

module tmc_match
  import tmc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // Active bank
  input  logic [SLOTS-1:0]                    held,
  input  logic [SLOTS-1:0][PHI_BITS-1:0]      stub_phi,
  input  logic [SLOTS-1:0][ETA_BITS-1:0]      stub_eta,

  // Predictions, cycle 6
  input  logic                                in_valid,
  input  logic [4:0]                          in_slot,
  input  logic [1:0]                          in_bank,
  input  logic                                in_tq_ok,
  input  logic [STATIONS-1:0][15:0]           pred_phi,
  input  logic [STATIONS-1:0][ETA_BITS-1:0]   pred_eta,
  input  logic [STATIONS-1:0][7:0]            hw_phi,
  input  logic [STATIONS-1:0][5:0]            hw_eta,
  input  logic [STATIONS-1:0][5:0]            rsig,

  // Residuals, cycle 7
  output logic                                out_valid,
  output logic [4:0]                          out_slot,
  output logic [1:0]                          out_bank,
  output logic                                out_tq_ok,
  output logic [SLOTS-1:0]                    in_window,
  output logic [SLOTS-1:0][7:0]               adphi,
  output logic [STATIONS-1:0][5:0]            out_rsig
);

  localparam int S = STUBS_PER_STATION;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_slot  <= in_slot;
    out_bank  <= in_bank;
    out_tq_ok <= in_tq_ok;
    out_rsig  <= rsig;
  end

  // Per-slot comparators
  // Only the low eight bits of the azimuth residual are kept, since a stub
  // inside the window is less than 256 away.
  for (genvar m = 0; m < SLOTS; m++) begin : g_slot
    localparam int ST = m / S;

    logic signed [16:0] dphi;
    logic signed [12:0] deta;
    logic [16:0]        mag_phi;
    logic [12:0]        mag_eta;
    logic               near;

    assign dphi    = 17'($signed(stub_phi[m])) - 17'($signed(pred_phi[ST]));
    assign deta    = 13'($signed(stub_eta[m])) - 13'($signed(pred_eta[ST]));
    assign mag_phi = dphi[16] ? 17'(-dphi) : 17'(dphi);
    assign mag_eta = deta[12] ? 13'(-deta) : 13'(deta);
    assign near    = held[m] && (mag_phi <= 17'(hw_phi[ST])) && (mag_eta <= 13'(hw_eta[ST]));

    always_ff @(posedge clk) begin
      in_window[m] <= near;
      adphi[m]     <= mag_phi[7:0];
    end
  end

endmodule
