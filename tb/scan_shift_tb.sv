// ============================================================================
// scan_shift_tb.sv : scan chain flush test of a placed netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // ==========================================================================
  // Sizes
  // ==========================================================================

`ifdef SCAN_TOP
  localparam int CHAINS    = 26;
`else
  localparam int CHAINS    = 2;
`endif
  localparam int EXTRA     = 64;
  localparam int SHOW      = 5;
  localparam real PERIOD_NS = 10.0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks run in phase at the shift rate
  logic clk     = 1'b0;
  logic cfg_clk = 1'b0;

  always #(PERIOD_NS / 2.0) begin
    clk     = ~clk;
    cfg_clk = ~cfg_clk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  tmc_top dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (1'b1),
    .trk_sof   (1'b0),
    .trk_valid ('0),
    .trk_data  ('0),
    .stb_valid ('0),
    .stb_data  ('0),
    .mu_valid  (),
    .mu_data   (),
    .cfg_req   (1'b0),
    .cfg_we    (1'b0),
    .cfg_addr  ('0),
    .cfg_wdata ('0),
    .cfg_ack   (),
    .cfg_rdata (),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  tmc_tile dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .xing_sof         (1'b0),
    .trk_valid        (1'b0),
    .trk_data         ('0),
    .stb_valid        ('0),
    .stb_data         ('0),
    .win_ce           (),
    .win_we           (),
    .win_addr         (),
    .win_wdata        (),
    .win_rdata        ('0),
    .par_wr           (1'b0),
    .par_addr         ('0),
    .par_wdata        ('0),
    .par_rdata        (),
    .dup_owned        (),
    .dup_id           (),
    .dup_quality      (),
    .dup_cancel       ('0),
    .dup_prev_owned   ('0),
    .dup_prev_id      ('0),
    .dup_prev_quality ('0),
    .dup_prev_cancel  (),
    .cand_count       (),
    .cand_first       ('0),
    .cand_valid       (),
    .cand_data        ()
  );
`endif

  // ==========================================================================
  // Chains and patterns
  // ==========================================================================

  int unsigned seed = 1;
  int          length   [CHAINS];
  bit          pattern  [CHAINS][];
  int          compared [CHAINS];
  int          errors   [CHAINS];
  int          polarity [CHAINS];

  // xorshift32, so that every simulator shifts the same bits
  function automatic int unsigned next_random(input int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic void make_pattern(input int chain);
    int unsigned state;
    state = seed * 32'h9E37_79B9 + chain + 1;
    if (state == 0) state = 1;
    pattern[chain] = new[length[chain] + EXTRA];
    for (int i = 0; i < length[chain] + EXTRA; i++) begin
      state = next_random(state);
      pattern[chain][i] = state[31];
    end
  endfunction

  // Bit k of the pattern leaves the chain after length + k rising edges.
  // Without +polarityN the first known bit sets the polarity, which every
  // later bit must keep.
  function automatic void check_bit(input int chain, input int k, input logic value);
    logic expected;
    compared[chain]++;
    if ($isunknown(value)) begin
      errors[chain]++;
      if (errors[chain] <= SHOW)
        $display("chain %0d: bit %0d came out as %b", chain, k, value);
      return;
    end
    if (polarity[chain] < 0) polarity[chain] = int'(value ^ pattern[chain][k]);
    expected = pattern[chain][k] ^ polarity[chain][0];
    if (value !== expected) begin
      errors[chain]++;
      if (errors[chain] <= SHOW)
        $display("chain %0d: bit %0d came out as %b, %b expected", chain, k, value, expected);
    end
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  initial begin
    int    cycles;
    int    chains_given;
    int    failed;
    string name;

    void'($value$plusargs("seed=%d", seed));
    cycles       = 0;
    chains_given = 0;
    foreach (length[c]) begin
      length[c]   = 0;
      compared[c] = 0;
      errors[c]   = 0;
      polarity[c] = -1;
      name = $sformatf("chain%0d=%%d", c);
      if ($value$plusargs(name, length[c])) begin
        if (length[c] < 1) $fatal(1, "chain %0d: length %0d", c, length[c]);
        name = $sformatf("polarity%0d=%%d", c);
        if ($value$plusargs(name, polarity[c]) && polarity[c] != 0 && polarity[c] != 1)
          $fatal(1, "chain %0d: polarity %0d", c, polarity[c]);
        chains_given++;
        make_pattern(c);
        if (length[c] + EXTRA > cycles) cycles = length[c] + EXTRA;
        scan_in[c] = pattern[c][0];
      end
    end
    if (chains_given == 0) $fatal(1, "no chain given (+chainN=LENGTH)");

    // Sample after each rising edge, then drive the next input bit
    for (int n = 1; n <= cycles; n++) begin
      @(posedge clk);
      @(negedge clk);
      foreach (length[c]) begin
        if (length[c] == 0) continue;
        if (n >= length[c] && n - length[c] < length[c] + EXTRA)
          check_bit(c, n - length[c], scan_out[c]);
        scan_in[c] = (n < length[c] + EXTRA) ? pattern[c][n] : 1'b0;
      end
    end

    // Verdict
    failed = 0;
    foreach (length[c]) begin
      if (length[c] == 0) continue;
      if (errors[c] == 0 && compared[c] > EXTRA) begin
        $display("chain %0d: %0d flops, %0d bits out, %s, PASS", c, length[c], compared[c],
                 polarity[c] ? "inverted" : "true");
      end else begin
        failed++;
        $error("chain %0d: %0d flops, %0d bits out, %0d wrong, FAIL", c, length[c],
               compared[c], errors[c]);
      end
    end
    if (failed == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end

endmodule

`ifdef SCAN_TOP
// ============================================================================
// Stand-ins for the top's macros, outputs tied low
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

  assign scan_out    = '0;
  assign win_ce      = 1'b0;
  assign win_we      = 1'b0;
  assign win_addr    = '0;
  assign win_wdata   = '0;
  assign par_rdata   = '0;
  assign dup_owned   = '0;
  assign dup_id      = '0;
  assign dup_quality = '0;
  assign dup_prev_cancel = '0;
  assign cand_count  = '0;
  assign cand_valid  = 1'b0;
  assign cand_data   = '0;

endmodule

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  assign rd_out = '0;

endmodule
`endif
