// ============================================================================
// tmc_params.sv : tile parameter registers on the parameter bus
// ============================================================================

module tmc_params
  import tmc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         par_wr,
  input  logic [4:0]                   par_addr,
  input  logic [31:0]                  par_wdata,

  output logic [STATIONS-1:0][9:0]     kphi,
  output logic [STATIONS-1:0][9:0]     keta,
  output logic [QUALITY_BITS-1:0]      qmin,
  output logic [7:0]                   tqmin,
  output logic [PHI_BITS-1:0]          lane_center,
  output logic [WINDOW_BITS-1:0]       table_word
);

  localparam int REGS = 2 * STATIONS + 3;

  // Address map
  localparam int ADDR_KPHI   = 0;
  localparam int ADDR_KETA   = 4;
  localparam int ADDR_QMIN   = 8;
  localparam int ADDR_TQMIN  = 9;
  localparam int ADDR_CENTER = 10;
  localparam int ADDR_STAGE  = 16;

  // Coefficients, thresholds and lane centre
  // Reset opens every gate so that the synchronous clear reaches the registers.
  logic [REGS-1:0]     reg_enable;
  logic [REGS-1:0]     reg_clk;
  logic [PHI_BITS-1:0] reg_data;

  assign reg_data = rst_n ? par_wdata[PHI_BITS-1:0] : '0;

  for (genvar r = 0; r < REGS; r++) begin : g_reg_gate
    assign reg_enable[r] = !rst_n || (par_wr && (par_addr == 5'(ADDR_KPHI + r)));

    tmc_clock_gate u_gate (
      .clk       (clk),
      .enable    (reg_enable[r]),
      .scan_en   (scan_en),
      .gated_clk (reg_clk[r])
    );
  end

  for (genvar s = 0; s < STATIONS; s++) begin : g_coef
    logic [9:0] kphi_q;
    logic [9:0] keta_q;

    always_ff @(posedge reg_clk[ADDR_KPHI + s]) begin
      kphi_q <= reg_data[9:0];
    end

    always_ff @(posedge reg_clk[ADDR_KETA + s]) begin
      keta_q <= reg_data[9:0];
    end

    assign kphi[s] = kphi_q;
    assign keta[s] = keta_q;
  end

  always_ff @(posedge reg_clk[ADDR_QMIN]) begin
    qmin <= reg_data[QUALITY_BITS-1:0];
  end

  always_ff @(posedge reg_clk[ADDR_TQMIN]) begin
    tqmin <= reg_data[7:0];
  end

  always_ff @(posedge reg_clk[ADDR_CENTER]) begin
    lane_center <= reg_data[PHI_BITS-1:0];
  end

  // Staged table word
  localparam int STAGE_WORDS = WINDOW_BITS / 32;

  for (genvar j = 0; j < STAGE_WORDS; j++) begin : g_stage
    logic        stage_clk;
    logic [31:0] stored;

    tmc_clock_gate u_gate (
      .clk       (clk),
      .enable    (par_wr && (par_addr == 5'(ADDR_STAGE + j))),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stored <= par_wdata;
    end

    assign table_word[32*j +: 32] = stored;
  end

endmodule
