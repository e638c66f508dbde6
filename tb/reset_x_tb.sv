// ============================================================================
// reset_x_tb.sv : four-state check of the control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  import tmc_pkg::*;

  // ==========================================================================
  // Timing and limits
  // ==========================================================================

  localparam real CORE_NS      = 0.9596;
  localparam real CFG_NS       = 10.0;
  localparam int  PRE_CYCLES   = 3;        // cfg_clk cycles before the reset
  localparam int  RESET_CYCLES = 4;        // cfg_clk cycles in reset
  localparam int  TILE_PRE     = 4;        // clk cycles, tile alone
  localparam int  TILE_RESET   = 8;
  localparam int  CROSSINGS    = 12;
  localparam int  ACK_WATCHDOG = 64;
  localparam int  SHOW         = 5;

  localparam logic [31:0] ID_VALUE  = 32'h544D_4331;
  localparam logic [31:0] ST_LOCKED = 32'h2;

  // Cycles of each clock after the release before the outputs are checked
  int settle = 4;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk     = 1'b0;
  logic cfg_clk = 1'b0;

  always #(CORE_NS / 2.0) clk = ~clk;

  // The odd offset keeps cfg_clk edges away from any fixed phase of clk
  initial begin
    #3.7;
    forever begin
      cfg_clk = 1'b1;
      #(CFG_NS / 2.0);
      cfg_clk = 1'b0;
      #(CFG_NS / 2.0);
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic rst_n = 1'b1;

`ifdef RESET_TILE
  localparam int WATCHED = 6;

  logic                                  xing_sof   = 1'b0;
  logic                                  win_ce;
  logic                                  win_we;
  logic [7:0]                            win_addr;
  logic [WINDOW_BITS-1:0]                win_wdata;
  logic [WINDOW_BITS-1:0]                win_rdata;
  logic [WINDOW_BITS-1:0]                par_rdata;
  logic [SLOTS-1:0]                      dup_owned;
  logic [SLOTS*STUB_ID_BITS-1:0]         dup_id;
  logic [SLOTS*QUALITY_BITS-1:0]         dup_quality;
  logic [4:0]                            cand_count;
  logic                                  cand_valid;
  logic [MUON_BITS-1:0]                  cand_data;
  logic [1:0]                            scan_out;

  tmc_tile dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .scan_in          (2'b00),
    .scan_out         (scan_out),
    .xing_sof         (xing_sof),
    .trk_valid        (1'b0),
    .trk_data         ('0),
    .stb_valid        ('0),
    .stb_data         ('0),
    .win_ce           (win_ce),
    .win_we           (win_we),
    .win_addr         (win_addr),
    .win_wdata        (win_wdata),
    .win_rdata        (win_rdata),
    .par_wr           (1'b0),
    .par_addr         ('0),
    .par_wdata        ('0),
    .par_rdata        (par_rdata),
    .dup_owned        (dup_owned),
    .dup_id           (dup_id),
    .dup_quality      (dup_quality),
    .dup_cancel       ('0),
    .dup_prev_owned   ('0),
    .dup_prev_id      ('0),
    .dup_prev_quality ('0),
    .dup_prev_cancel  (),
    .cand_count       (cand_count),
    .cand_first       (5'(TRACKS)),
    .cand_valid       (cand_valid),
    .cand_data        (cand_data)
  );

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (win_ce),
    .we_in   (win_we),
    .addr_in (win_addr),
    .wd_in   (win_wdata),
    .rd_out  (win_rdata)
  );

  string watch_name   [WATCHED] = '{"cand_valid", "cand_count", "dup_owned", "win_ce", "win_we",
                                    "cand_data"};
  bit    watch_cfg    [WATCHED] = '{default: 1'b0};
  logic  watch_unknown [WATCHED];

  always_comb begin
    watch_unknown[0] = $isunknown(cand_valid);
    watch_unknown[1] = $isunknown(cand_count);
    watch_unknown[2] = $isunknown(dup_owned);
    watch_unknown[3] = $isunknown(win_ce);
    watch_unknown[4] = $isunknown(win_we);
    watch_unknown[5] = $isunknown(cand_data);
  end
`else
  localparam int WATCHED = 4;

  logic          cfg_rst_n = 1'b1;
  logic          trk_sof   = 1'b0;
  logic          mu_valid;
  logic [63:0]   mu_data;
  logic          cfg_req   = 1'b0;
  logic          cfg_we    = 1'b0;
  logic [15:0]   cfg_addr  = '0;
  logic [31:0]   cfg_wdata = '0;
  logic          cfg_ack;
  logic [31:0]   cfg_rdata;
  logic [25:0]   scan_out;

  tmc_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .trk_sof   (trk_sof),
    .trk_valid ('0),
    .trk_data  ('0),
    .stb_valid ('0),
    .stb_data  ('0),
    .mu_valid  (mu_valid),
    .mu_data   (mu_data),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out)
  );

  string watch_name   [WATCHED] = '{"mu_valid", "mu_data", "cfg_ack", "cfg_rdata"};
  bit    watch_cfg    [WATCHED] = '{1'b0, 1'b0, 1'b1, 1'b1};
  logic  watch_unknown [WATCHED];

  always_comb begin
    watch_unknown[0] = $isunknown(mu_valid);
    watch_unknown[1] = $isunknown(mu_data);
    watch_unknown[2] = $isunknown(cfg_ack);
    watch_unknown[3] = $isunknown(cfg_rdata);
  end
`endif

  // ==========================================================================
  // Monitor
  // ==========================================================================

  // Cycles count from the reset assertion. Outputs are sampled at the
  // falling edge, half a cycle clear of the registers that drive them.
  bit     asserted = 1'b0;
  bit     released      = 1'b0;
  longint cycle         [2] = '{0, 0};
  longint release_cycle [2] = '{0, 0};
  longint last_unknown  [WATCHED];
  int     checked       [WATCHED];
  int     unknown       [WATCHED];
  logic   before_reset  [WATCHED];
  int     errors        = 0;

  initial begin
    foreach (last_unknown[i]) begin
      last_unknown[i] = 0;
      checked[i]      = 0;
      unknown[i]      = 0;
    end
  end

  function automatic void sample(input int domain);
    bit checking;
    cycle[domain]++;
    checking = released && cycle[domain] > release_cycle[domain] + settle;
    for (int i = 0; i < WATCHED; i++) begin
      if (int'(watch_cfg[i]) != domain) continue;
      if (watch_unknown[i]) last_unknown[i] = cycle[domain];
      if (!checking) continue;
      checked[i]++;
      if (watch_unknown[i]) begin
        unknown[i]++;
        if (unknown[i] <= SHOW)
          $display("%s unknown at %0.2f ns, cycle %0d after the release", watch_name[i], $realtime,
                   cycle[domain] - release_cycle[domain]);
      end
    end
  endfunction

  always @(negedge clk)     if (asserted) sample(0);
  always @(negedge cfg_clk) if (asserted) sample(1);

  // ==========================================================================
  // Stimulus
  // ==========================================================================

`ifndef RESET_TILE
  // A port that never answers ends the stimulus, so that the verdict still
  // names the outputs that were unknown
  task automatic cfg_access(input logic write, input logic [15:0] address,
                            input logic [31:0] data, output logic [31:0] rdata, output bit answered);
    int waited;
    answered = 1'b0;
    rdata    = 'x;
    @(posedge cfg_clk);
    #1;
    cfg_req   = 1'b1;
    cfg_we    = write;
    cfg_addr  = address;
    cfg_wdata = data;
    waited = 0;
    while (cfg_ack !== 1'b1) begin
      @(posedge cfg_clk);
      if (++waited > ACK_WATCHDOG) begin
        errors++;
        $display("no cfg_ack for address 0x%04h after %0d cycles", address, ACK_WATCHDOG);
        return;
      end
    end
    rdata = cfg_rdata;
    #1;
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0) begin
      @(posedge cfg_clk);
      if (++waited > ACK_WATCHDOG) begin
        errors++;
        $display("cfg_ack high for address 0x%04h after %0d cycles", address, ACK_WATCHDOG);
        return;
      end
    end
    answered = 1'b1;
  endtask

  task automatic run;
    logic [31:0] rdata;
    bit          answered;

    // Power-up, reset, release
    repeat (PRE_CYCLES) @(posedge cfg_clk);
    #2.3;
    foreach (before_reset[i]) before_reset[i] = watch_unknown[i];
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    asserted = 1'b1;
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    #2.3;
    rst_n     = 1'b1;
    #1.1;
    cfg_rst_n = 1'b1;
    release_cycle = cycle;
    released      = 1'b1;

    // Idle, then register reads and the frame lock
    repeat (settle + 4) @(posedge cfg_clk);
    cfg_access(1'b0, 16'h0000, '0, rdata, answered);
    if (!answered) return;
    if (rdata !== ID_VALUE) begin
      errors++;
      $display("ID read as %h", rdata);
    end
    cfg_access(1'b1, 16'h0001, 32'h1, rdata, answered);
    if (!answered) return;
    @(posedge clk);
    #0.2;
    trk_sof = 1'b1;
    @(posedge clk);
    #0.2;
    trk_sof = 1'b0;
    repeat (CROSSINGS * CROSSING_CYCLES) @(posedge clk);
    cfg_access(1'b0, 16'h0002, '0, rdata, answered);
    if (!answered) return;
    if ((rdata & ST_LOCKED) !== ST_LOCKED) begin
      errors++;
      $display("STATUS read as %h, frame not locked", rdata);
    end
    repeat (4) @(posedge cfg_clk);
  endtask
`else
  task automatic run;
    // Power-up, synchronous reset, release
    repeat (TILE_PRE) @(posedge clk);
    #0.2;
    foreach (before_reset[i]) before_reset[i] = watch_unknown[i];
    rst_n = 1'b0;
    asserted = 1'b1;
    repeat (TILE_RESET) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    release_cycle = cycle;
    released      = 1'b1;

    // Idle, then crossings without tracks
    repeat (settle + CROSSING_CYCLES) @(posedge clk);
    for (int n = 0; n < CROSSINGS; n++) begin
      #0.2;
      xing_sof = 1'b1;
      @(posedge clk);
      #0.2;
      xing_sof = 1'b0;
      repeat (CROSSING_CYCLES - 1) @(posedge clk);
    end
    repeat (2 * CROSSING_CYCLES) @(posedge clk);
  endtask
`endif

  // ==========================================================================
  // Verdict
  // ==========================================================================

  function automatic string padded(input string text, input int width);
    string result = text;
    while (result.len() < width) result = {result, " "};
    return result;
  endfunction

  // First cycle from which an output stayed known, counted in reset or
  // after the release
  function automatic string settled(input int i);
    longint first_known = last_unknown[i] + 1;
    longint held        = release_cycle[watch_cfg[i]];
    if (last_unknown[i] == cycle[watch_cfg[i]]) return "unknown at the end";
    if (first_known <= held) return $sformatf("known from cycle %0d of %0d in reset", first_known, held);
    return $sformatf("known from cycle %0d after the release", first_known - held);
  endfunction

  initial begin
    int    started_x;
    int    failed;
    string line;

    void'($value$plusargs("settle=%d", settle));
    run();
    @(negedge clk);

    started_x = 0;
    foreach (before_reset[i]) started_x += int'(before_reset[i]);
    if (started_x == 0) begin
      errors++;
      $display("no output was unknown before the reset, so the run did not start from X");
    end

    failed = 0;
    foreach (watch_name[i]) begin
      line = {padded(watch_name[i], 12), padded(watch_cfg[i] ? "cfg_clk" : "clk", 9),
              padded(before_reset[i] ? "x at start" : "known at start", 16),
              padded(settled(i), 41),
              $sformatf("%0d cycles checked, %0d unknown", checked[i], unknown[i])};
      if (checked[i] > 0 && unknown[i] == 0) begin
        $display("%s  PASS", line);
      end else begin
        failed++;
        $error("%s  FAIL", line);
      end
    end

    if (errors > 0) $error("%0d errors besides the outputs", errors);
    if (failed == 0 && errors == 0) $display("RESET X PASS");
    else $display("RESET X FAIL");
    $finish;
  end

endmodule
