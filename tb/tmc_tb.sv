// ============================================================================
// tmc_tb.sv : self-checking top-level testbench of the correlator
// ============================================================================

`timescale 1ns/1ps

module tmc_tb;

  // ==========================================================================
  // Sizes, limits and register map
  // ==========================================================================

  localparam int LANES        = 12;
  localparam int CROSSING     = 26;
  localparam int TRACK_CYCLES = 24;

  localparam int STIM_BITS    = 1685;
  localparam int EXPECT_BITS  = 65;
  localparam int OP_BITS      = 52;
  localparam int META_WORDS   = 7;
  localparam int MAX_LINES    = 1024;
  localparam int MAX_OPS      = 4096;

  localparam int ACK_EARLIEST = 2;       // cfg cycles from cfg_req to cfg_ack
  localparam int ACK_LATEST   = 40;
  localparam int ACK_WATCHDOG = 64;
  localparam int POLL_LIMIT   = 64;
  localparam int IDLE_DELAY   = 96;      // core cycles
  localparam int REPORT_LIMIT = 8;
  localparam int ERROR_LIMIT  = 40;
  localparam int RUN_LIMIT_NS = 2_000_000;

  localparam int CHECK_NONE   = 0;
  localparam int CHECK_VECTOR = 1;
  localparam int CHECK_ZERO   = 2;
  localparam int CHECK_RECORD = 3;

  localparam logic [15:0] A_ID           = 16'h0000;
  localparam logic [15:0] A_CTRL         = 16'h0001;
  localparam logic [15:0] A_STATUS       = 16'h0002;
  localparam logic [15:0] A_DROP_COUNT   = 16'h0003;
  localparam logic [15:0] A_FRAME_ERRORS = 16'h0004;
  localparam logic [15:0] A_STUB_SLOTS   = 16'h0008;
  localparam logic [15:0] A_TABLE_DATA   = 16'h0010;
  localparam logic [15:0] A_TABLE_WRITE  = 16'h0014;
  localparam logic [15:0] A_TABLE_READ   = 16'h0015;
  localparam logic [15:0] A_TABLE_RDATA  = 16'h0018;
  localparam logic [15:0] A_KPHI         = 16'h0020;
  localparam logic [15:0] A_KETA         = 16'h0024;
  localparam logic [15:0] A_QMIN         = 16'h0028;
  localparam logic [15:0] A_TQMIN        = 16'h0029;
  localparam logic [15:0] A_LANE_CENTER  = 16'h0030;
  localparam logic [15:0] A_ACCEPT_LO    = 16'h0040;
  localparam logic [15:0] A_ACCEPT_WIDTH = 16'h0050;

  localparam logic [31:0] ID_VALUE       = 32'h544D_4331;
  localparam logic [31:0] ST_IDLE        = 32'h1;
  localparam logic [31:0] ST_LOCKED      = 32'h2;
  localparam logic [31:0] ST_REFUSED     = 32'h4;

  localparam logic [3:0]  OP_WRITE       = 4'd1;
  localparam logic [3:0]  OP_READ        = 4'd2;
  localparam logic [3:0]  OP_POLL        = 4'd3;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  period_ns = 0.9596;
  logic clk       = 1'b0;
  logic cfg_clk   = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9596;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The odd offset keeps cfg_clk edges away from any fixed phase of clk.
  // Runs other than workload, reset_cfg and reset_handshake may shorten the
  // period to save time. The handshake does not depend on the ratio of the
  // clocks, but the core resets of reset_handshake are timed for 10 ns.
  real  cfg_period_ns = 10.0;

  initial begin
    if (!$value$plusargs("cfg_period_ns=%f", cfg_period_ns)) cfg_period_ns = 10.0;
    #3.7;
    forever begin
      cfg_clk = 1'b1;
      #(cfg_period_ns / 2.0);
      cfg_clk = 1'b0;
      #(cfg_period_ns / 2.0);
    end
  end

  longint cycle = 0;

  always @(posedge clk) cycle = cycle + 1;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic          rst_n     = 1'b1;
  logic          cfg_rst_n = 1'b1;
  logic          trk_sof   = 1'b0;
  logic [11:0]   trk_valid = '0;
  logic [1151:0] trk_data  = '0;
  logic [7:0]    stb_valid = '0;
  logic [511:0]  stb_data  = '0;
  logic          mu_valid;
  logic [63:0]   mu_data;
  logic          cfg_req   = 1'b0;
  logic          cfg_we    = 1'b0;
  logic [15:0]   cfg_addr  = '0;
  logic [31:0]   cfg_wdata = '0;
  logic          cfg_ack;
  logic [31:0]   cfg_rdata;
  logic          scan_en   = 1'b0;
  logic [25:0]   scan_in   = '0;
  logic [25:0]   scan_out;

  tmc_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .trk_sof   (trk_sof),
    .trk_valid (trk_valid),
    .trk_data  (trk_data),
    .stb_valid (stb_valid),
    .stb_data  (stb_data),
    .mu_valid  (mu_valid),
    .mu_data   (mu_data),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================

  string test_name = "";
  int    errors    = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) $display("BENCH FAIL %s: %s", test_name, message);
    if (errors == REPORT_LIMIT + 1) $display("BENCH FAIL %s: further failures not shown", test_name);
    if (errors >= ERROR_LIMIT) $fatal(1, "%s: %0d failures, run stopped", test_name, errors);
  endfunction

  initial begin
    #(RUN_LIMIT_NS * 1.0);
    $display("BENCH FAIL %s: run watchdog expired at %0.1f ns", test_name, $realtime);
    $fatal(1, "run watchdog");
  end

  // ==========================================================================
  // Test vectors
  // ==========================================================================

  logic [31:0]            meta     [META_WORDS];
  logic [OP_BITS-1:0]     ops      [MAX_OPS];
  logic [STIM_BITS-1:0]   stim     [MAX_LINES];
  logic [EXPECT_BITS-1:0] expected [MAX_LINES];
  logic [EXPECT_BITS-1:0] recorded [MAX_LINES];

  string case_name;
  int    pre_ops;
  int    post_ops;
  int    lines;
  int    latency;
  int    case_muons;
  int    case_crossings;
  int    stub_slots;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // Unread entries keep an all-ones fill, which no valid line can hold in
  // the expected file (lane 15 does not exist).
  task automatic load_case(input string name);
    string base;
    int    count;

    case_name = name;
    base = {"tests/cases/", name};
    foreach (meta[i]) meta[i] = '1;
    foreach (ops[i]) ops[i] = '1;
    foreach (stim[i]) stim[i] = '1;
    foreach (expected[i]) expected[i] = '1;

    if (!file_exists({base, ".meta.hex"}) || !file_exists({base, ".cfg.hex"}) ||
        !file_exists({base, ".stim.hex"}) || !file_exists({base, ".exp.hex"})) begin
      $display("BENCH FAIL %s: test vectors %s.{meta,cfg,stim,exp}.hex missing", test_name, base);
      $fatal(1, "missing test vectors");
    end

    $readmemh({base, ".meta.hex"}, meta);
    foreach (meta[i])
      if (meta[i] === '1) begin
        $display("BENCH FAIL %s: %s.meta.hex has fewer than %0d words", test_name, base, META_WORDS);
        $fatal(1, "short meta file");
      end

    pre_ops        = int'(meta[0]);
    post_ops       = int'(meta[1]);
    lines          = int'(meta[2]);
    latency        = int'(meta[3]);
    case_muons     = int'(meta[4]);
    case_crossings = int'(meta[5]);
    stub_slots     = int'(meta[6]);

    if (pre_ops + post_ops > MAX_OPS || lines < 1 || lines > MAX_LINES) begin
      $display("BENCH FAIL %s: %s sizes out of range (%0d + %0d ops, %0d lines)",
               test_name, name, pre_ops, post_ops, lines);
      $fatal(1, "vector sizes");
    end

    $readmemh({base, ".cfg.hex"}, ops);
    $readmemh({base, ".stim.hex"}, stim);
    $readmemh({base, ".exp.hex"}, expected);

    // Vector consistency
    for (int i = 0; i < pre_ops + post_ops; i++)
      if (!(ops[i][51:48] inside {OP_WRITE, OP_READ, OP_POLL}))
        fail($sformatf("%s.cfg.hex line %0d: missing or unknown operation %h", name, i, ops[i]));
    if (pre_ops + post_ops < MAX_OPS && ops[pre_ops + post_ops] !== '1)
      fail($sformatf("%s.cfg.hex holds more than %0d operations", name, pre_ops + post_ops));
    if (stim[lines - 1] === '1 || expected[lines - 1] === '1)
      fail($sformatf("%s stimulus or expected file has fewer than %0d lines", name, lines));
    if (lines < MAX_LINES && (stim[lines] !== '1 || expected[lines] !== '1))
      fail($sformatf("%s stimulus or expected file has more than %0d lines", name, lines));

    count = 0;
    for (int j = 0; j < lines; j++) begin
      if (expected[j][64]) count++;
      else if (expected[j][63:0] != '0)
        fail($sformatf("%s.exp.hex line %0d: data without mu_valid", name, j));
    end
    if (count != case_muons)
      fail($sformatf("%s.exp.hex holds %0d muons, meta says %0d", name, count, case_muons));

    $display("%s: case %s, %0d + %0d register operations, %0d lines, %0d muons",
             test_name, name, pre_ops, post_ops, lines, case_muons);
  endtask

  // Last value that the pre-operations write to, or read from, a register
  function automatic logic [31:0] pre_value(input logic [3:0] kind, input logic [15:0] addr);
    logic [3:0]  op;
    logic [15:0] at;
    logic [31:0] data;
    for (int i = pre_ops - 1; i >= 0; i--) begin
      {op, at, data} = ops[i];
      if (op == kind && at == addr) return data;
    end
    fail($sformatf("%s pre-operations never use register %h with operation %0d", case_name, addr, kind));
    return '0;
  endfunction

  // Window word that the pre-operations store at a table address
  function automatic logic [127:0] pre_table_word(input logic [7:0] address);
    logic [3:0]   op;
    logic [15:0]  at;
    logic [31:0]  data;
    logic [127:0] word;
    logic [3:0]   found;
    int           write_at;

    word     = '0;
    found    = '0;
    write_at = -1;
    for (int i = pre_ops - 1; i >= 0; i--) begin
      {op, at, data} = ops[i];
      if (op != OP_WRITE) continue;
      if (write_at < 0) begin
        if (at == A_TABLE_WRITE && data[7:0] == address) write_at = i;
      end else if (at[15:2] == A_TABLE_DATA[15:2] && !found[at[1:0]]) begin
        word[32*at[1:0] +: 32] = data;
        found[at[1:0]]         = 1'b1;
      end
    end
    if (write_at < 0 || found != 4'hF)
      fail($sformatf("%s pre-operations never write a whole word at table address %h", case_name, address));
    return word;
  endfunction

  // ==========================================================================
  // Output monitors
  // ==========================================================================

  bit core_check    = 1'b0;
  bit stream_active = 1'b0;
  bit cfg_check     = 1'b0;
  bit ack_allowed   = 1'b0;

  // Outside a stream of expected lines every muon output must be zero
  always @(negedge clk) begin
    if (core_check && !stream_active && (mu_valid !== 1'b0 || mu_data !== '0))
      fail($sformatf("cycle %0d: muon outside the expected stream (mu_valid %b, mu_data %h)",
                     cycle, mu_valid, mu_data));
  end

  always @(negedge cfg_clk) begin
    if (cfg_check) begin
      if ($isunknown(cfg_ack))
        fail($sformatf("cfg_ack unknown at %0.1f ns", $realtime));
      else if (cfg_ack && !ack_allowed)
        fail($sformatf("cfg_ack high with no access at %0.1f ns", $realtime));
      if (cfg_ack !== 1'b1 && cfg_rdata !== '0)
        fail($sformatf("cfg_rdata %h while cfg_ack is low at %0.1f ns", cfg_rdata, $realtime));
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  realtime cfg_ready_at   = -1.0;
  longint  last_ack_cycle = 0;

  function automatic string access_kind(input bit write);
    if (write) return "write";
    return "read";
  endfunction

  // A single agent drives the port, so its checks exist once in the
  // compiled bench however many accesses the runs make.
  bit          access_pending = 1'b0;
  bit          access_write   = 1'b0;
  logic [15:0] access_addr    = '0;
  logic [31:0] access_wdata   = '0;
  logic [31:0] access_rdata   = '0;
  bit          access_check   = 1'b0;
  logic [31:0] access_mask    = '0;
  logic [31:0] access_want    = '0;
  string       access_what    = "";
  int          access_count   = 0;
  int          access_cycles  = 0;

  always begin : register_agent
    int waited;

    wait (access_pending);

    // Back-to-back accesses start at the edge that saw cfg_ack fall
    if ($realtime != cfg_ready_at) @(negedge cfg_clk);
    cfg_we      = access_write;
    cfg_addr    = access_addr;
    cfg_wdata   = access_wdata;
    cfg_req     = 1'b1;
    ack_allowed = 1'b1;

    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > ACK_WATCHDOG) begin
        $display("BENCH FAIL %s: no cfg_ack within %0d cfg cycles (%s %h)",
                 test_name, ACK_WATCHDOG, access_kind(access_write), access_addr);
        $fatal(1, "register port watchdog");
      end
    end while (cfg_ack !== 1'b1);
    last_ack_cycle = cycle;
    access_rdata   = cfg_rdata;
    access_cycles += waited;

    if (waited < ACK_EARLIEST || waited > ACK_LATEST)
      fail($sformatf("cfg_ack %0d cfg cycles after cfg_req (%s %h)",
                     waited, access_kind(access_write), access_addr));
    if (access_write && cfg_rdata !== '0)
      fail($sformatf("cfg_rdata %h on a write to %h", cfg_rdata, access_addr));
    if (access_check && (cfg_rdata & access_mask) !== access_want)
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h",
                     access_what, access_addr, cfg_rdata, access_want, access_mask));

    cfg_req   = 1'b0;
    cfg_we    = 1'b0;
    cfg_addr  = '0;
    cfg_wdata = '0;

    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > ACK_WATCHDOG) begin
        $display("BENCH FAIL %s: cfg_ack still high %0d cfg cycles after cfg_req fell (%h)",
                 test_name, ACK_WATCHDOG, access_addr);
        $fatal(1, "register port watchdog");
      end
    end while (cfg_ack !== 1'b0);
    if (waited > ACK_LATEST)
      fail($sformatf("cfg_ack fell %0d cfg cycles after cfg_req (%h)", waited, access_addr));

    ack_allowed    = 1'b0;
    cfg_ready_at   = $realtime;
    access_count++;
    access_cycles += waited;
    access_pending = 1'b0;
  end

  task automatic cfg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    access_write   = write;
    access_addr    = addr;
    access_wdata   = wdata;
    access_check   = 1'b0;
    access_pending = 1'b1;
    wait (!access_pending);
    rdata = access_rdata;
  endtask

  task automatic check_masked(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] want,
                              input string what);
    access_write   = 1'b0;
    access_addr    = addr;
    access_wdata   = '0;
    access_check   = 1'b1;
    access_mask    = mask;
    access_want    = want;
    access_what    = what;
    access_pending = 1'b1;
    wait (!access_pending);
  endtask

  task automatic cfg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, addr, data, unused);
  endtask

  task automatic cfg_read(input logic [15:0] addr, output logic [31:0] data);
    cfg_access(1'b0, addr, '0, data);
  endtask

  task automatic check_reg(input logic [15:0] addr, input logic [31:0] want, input string what);
    check_masked(addr, '1, want, what);
  endtask

  task automatic poll_reg(input logic [15:0] addr, input logic [31:0] mask, input string what);
    logic [31:0] got;
    int          reads;
    reads = 0;
    do begin
      cfg_read(addr, got);
      reads++;
      if (reads > POLL_LIMIT) begin
        $display("BENCH FAIL %s: %s: register %h never showed %h in %0d reads (last %h)",
                 test_name, what, addr, mask, POLL_LIMIT, got);
        $fatal(1, "poll limit");
      end
    end while ((got & mask) !== mask);
  endtask

  task automatic run_ops(input int first, input int count);
    logic [3:0]  op;
    logic [15:0] addr;
    logic [31:0] data;
    for (int i = first; i < first + count; i++) begin
      {op, addr, data} = ops[i];
      case (op)
        OP_WRITE: cfg_write(addr, data);
        OP_READ:  check_reg(addr, data, $sformatf("%s operation %0d", case_name, i));
        OP_POLL:  poll_reg(addr, data, $sformatf("%s operation %0d", case_name, i));
        default:  fail($sformatf("%s operation %0d: unknown code %h", case_name, i, op));
      endcase
    end
  endtask

  // ==========================================================================
  // Core ports
  // ==========================================================================

  int     stream_index    = -1;
  int     muons_expected  = 0;
  int     muons_seen      = 0;
  bit     seen_valid [MAX_LINES];
  longint lock_cycle      = -1;

  function automatic void apply_line(input logic [STIM_BITS-1:0] line);
    trk_sof   = line[1684];
    trk_valid = line[1683:1672];
    stb_valid = line[1671:1664];
    trk_data  = line[1663:512];
    stb_data  = line[511:0];
  endfunction

  function automatic void apply_idle();
    apply_line('0);
  endfunction

  function automatic int frame_phase();
    return int'((cycle - lock_cycle) % longint'(CROSSING));
  endfunction

  function automatic void compare_line(input int j);
    logic [EXPECT_BITS-1:0] got;
    got = {mu_valid, mu_data};
    if (got !== expected[j])
      fail($sformatf("%s line %0d (cycle %0d): expected %h_%h, got %b_%h",
                     case_name, j, cycle, expected[j][64], expected[j][63:0], mu_valid, mu_data));
    if (expected[j][64]) muons_expected++;
    if (mu_valid === 1'b1) begin
      muons_seen++;
      seen_valid[j] = 1'b1;
    end
  endfunction

  function automatic void compare_zero(input string where);
    if (mu_valid !== 1'b0 || mu_data !== '0)
      fail($sformatf("%s (cycle %0d): expected no muon, got %b_%h", where, cycle, mu_valid, mu_data));
  endfunction

  // Line j is driven in cycle j and the outputs of cycle j are compared
  // with it. Both happen at the falling edge, clear of the sampling edge.
  task automatic stream_line(input int j, input int check);
    @(negedge clk);
    case (check)
      CHECK_VECTOR: compare_line(j);
      CHECK_ZERO:   compare_zero($sformatf("%s line %0d", case_name, j));
      CHECK_RECORD: recorded[j] = {mu_valid, mu_data};
      default: ;
    endcase
    apply_line(stim[j]);
    stream_index = j;
  endtask

  task automatic run_stream(input int check = CHECK_VECTOR);
    foreach (seen_valid[j]) seen_valid[j] = 1'b0;
    stream_index = -1;
    @(posedge clk);
    stream_active = 1'b1;
    for (int j = 0; j < lines; j++) stream_line(j, check);
    @(negedge clk);
    compare_zero($sformatf("%s after the last line", case_name));
    apply_idle();
    @(posedge clk);
    stream_active = 1'b0;
  endtask

  function automatic int first_sof_line();
    for (int j = 0; j < lines; j++)
      if (stim[j][1684]) return j;
    return -1;
  endfunction

  // Crossing n starts at line first_sof + 26n. Its first muon is searched
  // from cycle L - 2 on, which is still within the gap after the previous
  // crossing's 24 slots.
  task automatic analyse_stream(input bit figures);
    int first_sof;
    int crossings;
    int lat_min;
    int lat_max;
    int tracks_max;
    int want_first;
    int got_first;
    int tracks;

    first_sof = first_sof_line();
    if (first_sof < 0) begin
      fail($sformatf("%s has no trk_sof", case_name));
      return;
    end

    crossings  = 0;
    lat_min    = 1 << 30;
    lat_max    = -1;
    tracks_max = 0;

    for (int start = first_sof; start < lines; start += CROSSING) begin
      tracks = 0;
      for (int j = start; j < start + TRACK_CYCLES && j < lines; j++)
        tracks += $countones(stim[j][1683:1672]);
      if (tracks > tracks_max) tracks_max = tracks;

      want_first = -1;
      got_first  = -1;
      for (int j = start + latency - 2; j < start + latency + TRACK_CYCLES && j < lines; j++) begin
        if (want_first < 0 && expected[j][64]) want_first = j;
        if (got_first < 0 && seen_valid[j]) got_first = j;
      end

      if (want_first >= 0) begin
        crossings++;
        if (want_first != start + latency)
          fail($sformatf("%s crossing at line %0d: first expected muon at line %0d, not at latency %0d",
                         case_name, start, want_first, latency));
      end
      if (got_first >= 0) begin
        if (got_first - start < lat_min) lat_min = got_first - start;
        if (got_first - start > lat_max) lat_max = got_first - start;
        if (got_first - start != latency)
          fail($sformatf("%s crossing at line %0d: first muon after %0d cycles, latency is %0d",
                         case_name, start, got_first - start, latency));
      end else if (want_first >= 0) begin
        fail($sformatf("%s crossing at line %0d: no muon seen", case_name, start));
      end
    end

    if (crossings != case_crossings)
      fail($sformatf("%s.exp.hex has muons in %0d crossings, meta says %0d", case_name, crossings, case_crossings));

    if (figures) begin
      if (lat_max < 0) begin
        fail($sformatf("%s: no crossing sent a muon, latency not measured", case_name));
        return;
      end
      $display("FIGURE latency_cycles %0d", lat_max);
      $display("FIGURE latency_spread_cycles %0d", lat_max - lat_min);
      $display("FIGURE tracks_per_crossing %0d", tracks_max);
      $display("FIGURE muons %0d", muons_seen);
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic reset_all();
    #1.3;
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      begin
        repeat (3) @(posedge clk);
        core_check = 1'b1;
      end
      begin
        repeat (2) @(posedge cfg_clk);
        cfg_check = 1'b1;
      end
    join
    repeat (2) @(posedge cfg_clk);
    #2.1 cfg_rst_n = 1'b1;
    @(posedge clk);
    #(0.3 * period_ns) rst_n = 1'b1;
    lock_cycle = -1;
  endtask

  task automatic pulse_core_reset(input int hold);
    @(posedge clk);
    #(0.2 * period_ns) rst_n = 1'b0;
    repeat (hold) @(posedge clk);
    #(0.3 * period_ns) rst_n = 1'b1;
    lock_cycle = -1;
  endtask

  // One register of each kind, at scattered indices, stands for its group
  // because every access costs about 80 core cycles.
  logic [15:0] param_addr  [$] = '{A_KPHI + 16'd1, A_KETA + 16'd2, A_QMIN, A_TQMIN, A_LANE_CENTER + 16'd5,
                                   A_ACCEPT_LO + 16'd11, A_ACCEPT_WIDTH};
  int          param_width [$] = '{10, 10, 9, 8, 14, 14, 14};

  task automatic check_core_reset_values(input string what);
    check_reg(A_CTRL, 32'h0, what);
    check_masked(A_STATUS, ST_LOCKED, 32'h0, what);
    check_reg(A_DROP_COUNT, 32'h0, what);
    check_reg(A_FRAME_ERRORS, 32'h0, what);
    foreach (param_addr[i]) check_reg(param_addr[i], 32'h0, what);
    check_reg(A_TABLE_DATA, 32'h0, what);
    check_reg(A_TABLE_RDATA + 16'd3, 32'h0, what);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_case(input bit figures);
    run_ops(0, pre_ops);
    run_stream();
    analyse_stream(figures);
    run_ops(pre_ops, post_ops);
  endtask

  // ------------------------------------------------------------------------
  // Core reset in mid-traffic
  // ------------------------------------------------------------------------

  task automatic test_reset_core();
    int cut;
    int count;
    int first_sof;
    int replay;

    load_case("workload");
    run_ops(0, pre_ops);

    // Cut in the middle of the expected muons, so some are cut off
    cut   = -1;
    count = 0;
    for (int j = 0; j < lines && cut < 0; j++) begin
      if (expected[j][64]) count++;
      if (count > case_muons / 2) cut = j;
    end
    if (cut < 0 || cut + 10 >= lines) begin
      fail("workload has too few muons to cut the stream");
      return;
    end

    foreach (seen_valid[j]) seen_valid[j] = 1'b0;
    @(posedge clk);
    stream_active = 1'b1;
    for (int j = 0; j <= cut; j++) stream_line(j, CHECK_VECTOR);

    // Traffic goes on while rst_n is low and stops when it rises. The reset
    // reaches the output register two core edges after its synchronizer, so
    // the next three lines still carry the normal muons.
    @(posedge clk);
    #(0.2 * period_ns) rst_n = 1'b0;
    for (int j = cut + 1; j < cut + 4; j++) stream_line(j, CHECK_VECTOR);
    for (int j = cut + 4; j < cut + 8; j++) stream_line(j, CHECK_ZERO);
    @(posedge clk);
    #(0.3 * period_ns) rst_n = 1'b1;
    apply_idle();
    stream_active = 1'b0;
    lock_cycle    = -1;
    $display("%s: rst_n low in lines %0d to %0d of workload", test_name, cut + 1, cut + 7);

    // This access reaches the core while its reset synchronizer releases
    @(posedge cfg_clk);
    check_core_reset_values("after core reset");

    // Traffic with no host write locks the frame and sends nothing
    first_sof = first_sof_line();
    replay    = first_sof + 6 * CROSSING + latency;
    if (first_sof < 0 || replay > lines) begin
      fail("workload too short to replay five crossings");
      return;
    end
    fork
      begin
        @(posedge clk);
        stream_active = 1'b1;
        for (int j = 0; j < replay; j++) stream_line(j, CHECK_ZERO);
        @(negedge clk);
        apply_idle();
        @(posedge clk);
        stream_active = 1'b0;
      end
      begin
        wait (stream_index > first_sof);
        check_reg(A_CTRL, 32'h0, "stopped after core reset");
        check_reg(A_KETA + 16'd1, 32'h0, "stopped after core reset");
        check_reg(A_QMIN, 32'h0, "stopped after core reset");
        check_reg(A_STATUS, ST_IDLE | ST_LOCKED, "stopped after core reset, frame locked");
      end
    join
    $display("%s: workload lines 0 to %0d replayed after the reset, no muon sent", test_name, replay - 1);

    // The frame stays locked to the replay, so the restart case needs
    // another core reset to lock it at its own trk_sof
    pulse_core_reset(6);
    load_case("restart");
    run_case(1'b0);
  endtask

  // ------------------------------------------------------------------------
  // Register port reset in mid-traffic
  // ------------------------------------------------------------------------

  // The host drops cfg_req with the reset and repeats the access after it
  task automatic cfg_reset_during_read(input bit after_ack);
    int waited;

    @(negedge cfg_clk);
    cfg_we      = 1'b0;
    cfg_addr    = A_ID;
    cfg_req     = 1'b1;
    ack_allowed = 1'b1;
    if (after_ack) begin
      waited = 0;
      do begin
        @(negedge cfg_clk);
        waited++;
        if (waited > ACK_WATCHDOG) begin
          $display("BENCH FAIL %s: no cfg_ack within %0d cfg cycles (read %h)", test_name, ACK_WATCHDOG, A_ID);
          $fatal(1, "register port watchdog");
        end
      end while (cfg_ack !== 1'b1);
      if (cfg_rdata !== ID_VALUE) fail($sformatf("ID reads %h before the cfg reset", cfg_rdata));
    end else begin
      @(negedge cfg_clk);
      if (cfg_ack !== 1'b0) fail("cfg_ack one cycle after cfg_req");
    end

    @(posedge cfg_clk);
    #3.3;
    cfg_rst_n   = 1'b0;
    cfg_req     = 1'b0;
    cfg_addr    = '0;
    ack_allowed = after_ack;
    if (after_ack) $display("%s: cfg_rst_n low from line %0d of workload, after cfg_ack", test_name, stream_index);
    else           $display("%s: cfg_rst_n low from line %0d of workload, before cfg_ack", test_name, stream_index);

    // The staged reset reaches cfg_ack at the second cfg_clk edge, so
    // cfg_ack may keep its level until then and must be low from then on
    repeat (2) @(posedge cfg_clk);
    ack_allowed = 1'b0;
    repeat (3) @(posedge cfg_clk);
    #6.1 cfg_rst_n = 1'b1;

    @(posedge cfg_clk);
    cfg_ready_at = -1.0;
    check_reg(A_ID, ID_VALUE, "first access after cfg reset");
  endtask

  task automatic cfg_reset_in_stream();
    wait (stream_index >= lines / 5);
    cfg_reset_during_read(1'b1);
    cfg_reset_during_read(1'b0);
    check_masked(A_STATUS, ST_IDLE | ST_LOCKED, ST_LOCKED, "running after cfg reset");
    check_masked(A_CTRL, 32'h1, 32'h1, "running after cfg reset");
    check_reg(A_KPHI + 16'd2, pre_value(OP_WRITE, A_KPHI + 16'd2) & width_mask(10), "kept through cfg reset");
    check_reg(A_QMIN, pre_value(OP_WRITE, A_QMIN) & width_mask(9), "kept through cfg reset");
  endtask

  task automatic test_reset_cfg();
    load_case("workload");
    run_ops(0, pre_ops);
    fork
      run_stream();
      cfg_reset_in_stream();
    join
    analyse_stream(1'b0);
    run_ops(pre_ops, post_ops);
  endtask

  // ------------------------------------------------------------------------
  // Core reset during a register access
  // ------------------------------------------------------------------------

  realtime ack_rose_at   = -1.0;
  realtime reset_fell_at = -1.0;

  always @(posedge cfg_ack) ack_rose_at = $realtime;

  // These accesses drive the port directly, because the agent lowers
  // cfg_req as soon as it sees cfg_ack
  task automatic raise_request(input bit write, input logic [15:0] addr, input logic [31:0] data);
    if ($realtime != cfg_ready_at) @(negedge cfg_clk);
    cfg_we      = write;
    cfg_addr    = addr;
    cfg_wdata   = data;
    cfg_req     = 1'b1;
    ack_allowed = 1'b1;
  endtask

  task automatic await_ack(input logic level, output int waited);
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > ACK_WATCHDOG) begin
        $display("BENCH FAIL %s: cfg_ack not %b within %0d cfg cycles", test_name, level, ACK_WATCHDOG);
        $fatal(1, "register port watchdog");
      end
    end while (cfg_ack !== level);
  endtask

  task automatic lower_request();
    int waited;
    cfg_req   = 1'b0;
    cfg_we    = 1'b0;
    cfg_addr  = '0;
    cfg_wdata = '0;
    await_ack(1'b0, waited);
    if (waited > ACK_LATEST) fail($sformatf("cfg_ack fell %0d cfg cycles after cfg_req", waited));
    ack_allowed  = 1'b0;
    cfg_ready_at = $realtime;
  endtask

  // One track in lane 0 and one stub per station in cycle 0 of every
  // crossing, with every field zero. The cleared accept ranges and windows
  // take them, so a block left running by the reset would send muons.
  task automatic traffic_after_reset(input int crossings, input string what);
    int sent;
    int first;

    @(posedge clk);
    stream_active = 1'b1;
    sent          = 0;
    first         = -1;
    for (int j = 0; j < (crossings + 2) * CROSSING; j++) begin
      @(negedge clk);
      if (mu_valid !== 1'b0 || mu_data !== '0) begin
        if (first < 0) first = j;
        sent++;
      end
      apply_idle();
      if (j < crossings * CROSSING && j % CROSSING == 0) begin
        trk_sof   = 1'b1;
        trk_valid = 12'h001;
        stb_valid = 8'h55;
      end
    end
    @(posedge clk);
    stream_active = 1'b0;
    if (sent != 0)
      fail($sformatf("%s: muons in %0d cycles of traffic after the reset, the first %0d cycles after it began",
                     what, sent, first));
  endtask

  // The host keeps cfg_req high for hold cfg cycles after it sees cfg_ack,
  // and rst_n falls half_cycles half cfg cycles after it sees cfg_ack
  task automatic write_held_over_reset(input logic [15:0] addr, input logic [31:0] data,
                                       input int half_cycles, input int hold);
    int waited;

    raise_request(1'b1, addr, data);
    await_ack(1'b1, waited);
    if (waited < ACK_EARLIEST || waited > ACK_LATEST)
      fail($sformatf("cfg_ack %0d cfg cycles after cfg_req (write %h)", waited, addr));
    if (cfg_rdata !== '0) fail($sformatf("cfg_rdata %h on a write to %h", cfg_rdata, addr));

    fork
      begin
        repeat (hold) begin
          @(negedge cfg_clk);
          if (cfg_ack !== 1'b1) fail($sformatf("cfg_ack fell while cfg_req was high (write %h)", addr));
        end
        lower_request();
      end
      begin
        #(half_cycles * cfg_period_ns / 2.0);
        pulse_core_reset(6);
      end
    join
  endtask

  // rst_n falls delay core cycles after cfg_req rises. The read returns the
  // value from before the reset or the one after it, and the one from
  // before if cfg_ack rose first.
  task automatic read_over_reset(input logic [15:0] addr, input logic [31:0] prior, input logic [31:0] cleared,
                                 input int delay, input int hold, output bit kept);
    int          waited;
    logic [31:0] got;
    string       what;

    what = $sformatf("read of %h, rst_n low %0d to %0d core cycles after cfg_req", addr, delay, delay + hold);
    reset_fell_at = -1.0;
    raise_request(1'b0, addr, '0);
    fork
      begin
        repeat (delay) @(posedge clk);
        #(0.2 * period_ns) rst_n = 1'b0;
        reset_fell_at = $realtime;
        repeat (hold) @(posedge clk);
        #(0.3 * period_ns) rst_n = 1'b1;
        lock_cycle = -1;
      end
      begin
        await_ack(1'b1, waited);
        got = cfg_rdata;
        if (waited < ACK_EARLIEST || waited > ACK_LATEST)
          fail($sformatf("%s: cfg_ack %0d cfg cycles after cfg_req", what, waited));
      end
    join
    lower_request();

    kept = (got === prior);
    if (got !== prior && got !== cleared)
      fail($sformatf("%s: %h, neither %h from before the reset nor %h from after it", what, got, prior, cleared));
    else if (ack_rose_at < reset_fell_at && got !== prior)
      fail($sformatf("%s: acknowledged before rst_n fell, reads %h, expected %h", what, got, prior));
  endtask

  task automatic test_reset_handshake();
    logic [15:0] held_addr  [$];
    int          held_delay [$];
    int          held_hold  [$];
    int          read_delay [$];
    int          read_hold  [$];
    logic [31:0] value;
    string       what;
    int          kept_count;
    bit          kept;

    if (cfg_period_ns != 10.0)
      fail($sformatf("cfg_clk period %0.1f ns, these cases are timed for 10 ns", cfg_period_ns));

    // Writes held over the reset, the delay in half cfg cycles
    held_addr  = '{A_CTRL, A_TABLE_DATA + 16'd2, A_KETA + 16'd1, A_CTRL,
                   A_TABLE_DATA + 16'd2, A_KETA + 16'd1, A_CTRL, A_TABLE_DATA + 16'd2};
    held_delay = '{1, 2, 3, 4, 1, 2, 3, 4};
    held_hold  = '{2, 2, 2, 2, 20, 20, 20, 20};
    foreach (held_addr[i]) begin
      what = $sformatf("write of %h held %0d cfg cycles after cfg_ack, rst_n %0.1f cycles after it",
                       held_addr[i], held_hold[i], held_delay[i] / 2.0);
      if (held_addr[i] == A_KETA + 16'd1) poll_reg(A_STATUS, ST_IDLE, "IDLE before KETA1 write");
      write_held_over_reset(held_addr[i], 32'h1, held_delay[i], held_hold[i]);
      case (held_addr[i])
        A_CTRL: begin
          fork
            traffic_after_reset(3, what);
            check_reg(A_CTRL, 32'h0, what);
          join
        end
        A_KETA + 16'd1: check_masked(A_STATUS, ST_REFUSED, 32'h0, what);
        default:        check_reg(held_addr[i], 32'h0, what);
      endcase
    end
    $display("%s: %0d writes held over a core reset", test_name, held_addr.size());

    // Reads crossing the reset, the delay in core cycles. The core answers
    // about 8 cycles after cfg_req and cfg_ack rises about 36 cycles after
    // it, so most delays fall while the answer crosses to cfg_clk. With the
    // shortest hold, delays 11 to 15 bring the core out of reset while
    // cfg_clk takes the answer, so a read started again at once would
    // change the data under the sampling edge.
    read_delay = '{4, 11, 12, 13, 14, 15, 13, 24, 30, 42};
    read_hold  = '{18, 14, 14, 14, 14, 14, 16, 16, 18, 14};
    kept_count = 0;
    foreach (read_delay[i]) begin
      value = pattern(400 + i);
      cfg_write(A_TABLE_DATA + 16'd2, value);
      read_over_reset(A_TABLE_DATA + 16'd2, value, 32'h0, read_delay[i], read_hold[i], kept);
      kept_count += int'(kept);
    end
    $display("%s: %0d reads over a core reset, %0d returned the value from before it", test_name,
             read_delay.size(), kept_count);
  endtask

  // ------------------------------------------------------------------------
  // Table commands while running
  // ------------------------------------------------------------------------

  logic [7:0] spare_address [$];
  logic [7:0] write_address [$];

  function automatic logic [7:0] track_address(input int j, input int lane);
    logic [95:0] word;
    word = stim[j][512 + 96*lane +: 96];
    return {word[15:12], word[59:56]};
  endfunction

  // A spare address holds a word that no valid track uses, so a read that
  // took a track's window lookup would give the track a wrong window. Spares
  // holding the word read back before traffic are left out, so that a read
  // accepted there would change TABLE_RDATA. An accepted TABLE_WRITE would
  // store the staged word, so its targets are a track address and a spare
  // address that hold another word.
  task automatic pick_table_addresses();
    bit           used    [256];
    bit           written [256];
    logic [127:0] word    [256];
    logic [127:0] staged;
    logic [31:0]  read_back;
    logic [3:0]   op;
    logic [15:0]  at;
    logic [31:0]  data;
    bit           spare;

    foreach (used[a]) used[a] = 1'b0;
    foreach (written[a]) written[a] = 1'b0;
    for (int j = 0; j < lines; j++)
      for (int k = 0; k < LANES; k++)
        if (stim[j][1672 + k]) used[track_address(j, k)] = 1'b1;
    for (int i = 0; i < pre_ops; i++) begin
      {op, at, data} = ops[i];
      if (op == OP_WRITE && at == A_TABLE_WRITE) written[data[7:0]] = 1'b1;
    end
    for (int a = 0; a < 256; a++)
      if (used[a] || written[a]) word[a] = pre_table_word(8'(a));

    read_back = pre_value(OP_WRITE, A_TABLE_READ);
    spare_address.delete();
    for (int a = 0; a < 256; a++) begin
      if (!written[a] || used[a]) continue;
      spare = word[a] != word[read_back[7:0]];
      for (int b = 0; b < 256; b++)
        if (used[b] && word[b] == word[a]) spare = 1'b0;
      if (spare) spare_address.push_back(8'(a));
    end

    for (int j = 0; j < 4; j++) staged[32*j +: 32] = pre_value(OP_WRITE, A_TABLE_DATA + 16'(j));
    write_address.delete();
    for (int a = 0; a < 256 && write_address.size() == 0; a++)
      if (used[a] && word[a] != staged) write_address.push_back(8'(a));
    foreach (spare_address[i])
      if (write_address.size() == 1 && word[spare_address[i]] != staged) write_address.push_back(spare_address[i]);
  endtask

  // TABLE_READ writes go back to back, with no status read between them,
  // from the first sending crossing until the last track word
  task automatic table_commands_in_stream(input int first_sof);
    logic [31:0] kept [4];
    int          first_line;
    int          last_track;
    int          reads;
    int          live;
    string       what;

    foreach (kept[j]) kept[j] = pre_value(OP_READ, A_TABLE_RDATA + 16'(j));
    first_line = first_sof + CROSSING;
    last_track = 0;
    for (int j = 0; j < lines; j++)
      if (stim[j][1683:1672] != '0) last_track = j;

    wait (stream_index >= first_line);
    reads = 0;
    live  = 0;
    while (stream_index <= last_track) begin
      cfg_write(A_TABLE_READ, {24'h0, spare_address[reads % spare_address.size()]});
      reads++;
      if (stream_index <= last_track) live++;
    end
    $display("%s: %0d TABLE_READ writes back to back from line %0d, %0d of them acknowledged by line %0d (last track word)",
             test_name, reads, first_line, live, last_track);
    check_reg(A_STATUS, ST_LOCKED | ST_REFUSED, "TABLE_READ writes while running");
    foreach (kept[j])
      check_reg(A_TABLE_RDATA + 16'(j), kept[j], "TABLE_READ writes while running, TABLE_RDATA kept");
    cfg_write(A_STATUS, ST_REFUSED);
    check_reg(A_STATUS, ST_LOCKED, "TABLE_READ writes while running, REFUSED cleared");

    foreach (write_address[i]) begin
      what = $sformatf("TABLE_WRITE %h while running", write_address[i]);
      expect_refused(A_TABLE_WRITE, {24'h0, write_address[i]}, what);
      foreach (kept[j]) check_reg(A_TABLE_RDATA + 16'(j), kept[j], {what, ", TABLE_RDATA kept"});
    end
  endtask

  task automatic test_table_busy();
    int           first_sof;
    logic [127:0] word;

    load_case("table_busy");
    first_sof = first_sof_line();
    pick_table_addresses();
    if (first_sof < 0 || spare_address.size() == 0 || write_address.size() != 2) begin
      fail($sformatf("%s needs a trk_sof, a spare table address and two TABLE_WRITE targets", case_name));
      return;
    end
    $display("%s: spare table addresses %p, TABLE_WRITE targets %p", test_name, spare_address, write_address);

    run_ops(0, pre_ops);
    fork
      run_stream();
      table_commands_in_stream(first_sof);
    join
    analyse_stream(1'b0);
    run_ops(pre_ops, post_ops);

    // The refused writes left the table as loaded
    cfg_write(A_CTRL, 32'h0);
    poll_reg(A_STATUS, ST_IDLE, "IDLE after stop");
    foreach (write_address[i]) begin
      word = pre_table_word(write_address[i]);
      cfg_write(A_TABLE_READ, {24'h0, write_address[i]});
      for (int j = 0; j < 4; j++)
        check_reg(A_TABLE_RDATA + 16'(j), word[32*j +: 32],
                  $sformatf("table word %h after a refused TABLE_WRITE", write_address[i]));
    end
  endtask

  // ------------------------------------------------------------------------
  // Run control in mid-crossing
  // ------------------------------------------------------------------------

  longint run_requested [2];
  longint run_acked     [2];

  function automatic int crossing_of(input longint at);
    return int'((at - lock_cycle) / longint'(CROSSING));
  endfunction

  task automatic toggle_run_in_stream(input int first_sof);
    wait (stream_index >= first_sof + 2 * CROSSING);
    lock_cycle = cycle - longint'(stream_index) + longint'(first_sof);

    wait_phase(10);
    run_requested[1] = cycle;
    cfg_write(A_CTRL, 32'h1);
    run_acked[1] = last_ack_cycle;

    wait (stream_index >= first_sof + (crossing_of(run_requested[1]) + 6) * CROSSING);
    wait_phase(10);
    run_requested[0] = cycle;
    cfg_write(A_CTRL, 32'h0);
    run_acked[0] = last_ack_cycle;
  endtask

  // Every output window must hold exactly its expected lines or nothing.
  // The start shows as the last empty window before the sending ones, the
  // stop as the first empty window after them, and both must be crossings
  // in which the vectors expect muons, or the test cannot place them.
  task automatic analyse_run_control(input int first_sof);
    int  windows;
    int  begins;
    int  first_live;
    int  last_live;
    int  start_effect;
    int  stop_effect;
    int  between;
    int  stopped_in;
    int  differs;
    bit  exact  [MAX_LINES / CROSSING];
    bit  empty  [MAX_LINES / CROSSING];
    bit  wanted [MAX_LINES / CROSSING];

    windows = 0;
    while (first_sof + windows * CROSSING + latency + CROSSING <= lines) windows++;
    begins = first_sof + latency;

    for (int j = 0; j < lines; j++)
      if ((j < begins || j >= begins + windows * CROSSING) && recorded[j] !== '0)
        fail($sformatf("%s line %0d: muon %b_%h outside the analysed crossings", case_name, j,
                       recorded[j][64], recorded[j][63:0]));

    first_live = -1;
    last_live  = -1;
    for (int n = 0; n < windows; n++) begin
      exact[n]  = 1'b1;
      empty[n]  = 1'b1;
      wanted[n] = 1'b0;
      differs   = -1;
      for (int j = begins + n * CROSSING; j < begins + (n + 1) * CROSSING; j++) begin
        if (recorded[j] !== expected[j]) begin
          exact[n] = 1'b0;
          if (differs < 0) differs = j;
        end
        if (recorded[j] !== '0) empty[n] = 1'b0;
        if (expected[j][64]) wanted[n] = 1'b1;
      end
      if (!exact[n] && !empty[n])
        fail($sformatf({"crossing %0d (lines %0d to %0d) is neither its expected muons nor empty, ",
                        "line %0d expected %h_%h, got %b_%h"},
                       n, begins + n * CROSSING, begins + (n + 1) * CROSSING - 1, differs,
                       expected[differs][64], expected[differs][63:0], recorded[differs][64], recorded[differs][63:0]));
      if (!empty[n]) begin
        if (first_live < 0) first_live = n;
        last_live = n;
      end
    end

    if (first_live < 0) begin
      fail("no crossing sent a muon after RUN was set");
      return;
    end
    for (int n = first_live; n <= last_live; n++)
      if (empty[n] && !exact[n])
        fail($sformatf("crossing %0d sent nothing between crossings %0d and %0d", n, first_live, last_live));

    start_effect = first_live - 1;
    stop_effect  = last_live + 1;
    $display("%s: CTRL=1 requested in crossing %0d, acknowledged in %0d, first crossing sent %0d",
             test_name, crossing_of(run_requested[1]), crossing_of(run_acked[1]), first_live);
    $display("%s: CTRL=0 requested in crossing %0d, acknowledged in %0d, last crossing sent %0d",
             test_name, crossing_of(run_requested[0]), crossing_of(run_acked[0]), last_live);

    if (start_effect < 0 || !wanted[start_effect])
      fail($sformatf("crossing %0d expects no muon, so the start cannot be placed", start_effect));
    if (stop_effect >= windows || !wanted[stop_effect])
      fail($sformatf("crossing %0d expects no muon or is not streamed, so the stop cannot be placed", stop_effect));

    // RUN takes effect at the first cycle 0 after the write, and the write
    // precedes its acknowledge
    if (start_effect < crossing_of(run_requested[1]) + 1 || start_effect > crossing_of(run_acked[1]) + 1)
      fail($sformatf("RUN took effect in crossing %0d, outside crossings %0d to %0d", start_effect,
                     crossing_of(run_requested[1]) + 1, crossing_of(run_acked[1]) + 1));
    if (stop_effect < crossing_of(run_requested[0]) + 1 || stop_effect > crossing_of(run_acked[0]) + 1)
      fail($sformatf("stop took effect in crossing %0d, outside crossings %0d to %0d", stop_effect,
                     crossing_of(run_requested[0]) + 1, crossing_of(run_acked[0]) + 1));

    stopped_in = crossing_of(run_requested[0]);
    if (stopped_in >= windows || !exact[stopped_in])
      fail($sformatf("crossing %0d, in progress when CTRL=0 was requested, did not complete", stopped_in));

    between = 0;
    for (int n = first_live; n <= last_live; n++) begin
      if (exact[n] && wanted[n]) between++;
      for (int j = begins + n * CROSSING; j < begins + (n + 1) * CROSSING; j++)
        if (expected[j][64]) muons_expected++;
    end
    for (int j = 0; j < lines; j++)
      if (recorded[j][64] === 1'b1) muons_seen++;
    if (between < 2)
      fail($sformatf("%0d crossings with muons between start and stop, at least 2 needed", between));
  endtask

  // DROP_COUNT counts only while RUN is in effect and STATUS shows IDLE
  // after the stop, so of the post-operations only FRAME_ERRORS is read
  task automatic test_run_control();
    int          first_sof;
    int          run_write;
    logic [3:0]  op;
    logic [15:0] addr;
    logic [31:0] data;

    load_case("workload");
    first_sof = first_sof_line();
    if (first_sof < 0) begin
      fail("workload has no trk_sof");
      return;
    end

    run_write = -1;
    for (int i = 0; i < pre_ops; i++) begin
      {op, addr, data} = ops[i];
      if (op == OP_WRITE && addr == A_CTRL) begin
        if (run_write >= 0 || data[0] !== 1'b1)
          fail($sformatf("workload operation %0d writes CTRL %h besides the write that sets RUN", i, data));
        run_write = i;
      end
    end
    if (run_write < 0) begin
      fail("workload pre-operations never set CTRL.RUN");
      return;
    end
    run_ops(0, run_write);
    run_ops(run_write + 1, pre_ops - run_write - 1);
    check_reg(A_CTRL, 32'h0, "stopped before the stream");

    fork
      run_stream(CHECK_RECORD);
      toggle_run_in_stream(first_sof);
    join
    analyse_run_control(first_sof);

    for (int i = pre_ops; i < pre_ops + post_ops; i++)
      if (ops[i][47:32] == A_FRAME_ERRORS) run_ops(i, 1);
    check_reg(A_STATUS, ST_IDLE | ST_LOCKED, "stopped after the stream");
  endtask

  // ------------------------------------------------------------------------
  // Register rules
  // ------------------------------------------------------------------------

  function automatic logic [31:0] pattern(input int seed);
    logic [31:0] x;
    x = 32'h9E37_79B9 * 32'(seed + 1);
    return x ^ (x >> 13) ^ 32'h5A00_0000;
  endfunction

  function automatic logic [31:0] width_mask(input int width);
    return (32'h1 << width) - 32'h1;
  endfunction

  task automatic drive_cycle(input logic sof, input logic [11:0] valid);
    @(negedge clk);
    trk_sof   = sof;
    trk_valid = valid;
  endtask

  task automatic wait_phase(input int phase);
    do @(negedge clk); while (frame_phase() != phase);
  endtask

  task automatic expect_refused(input logic [15:0] addr, input logic [31:0] data, input string what);
    cfg_write(addr, data);
    check_reg(A_STATUS, ST_LOCKED | ST_REFUSED, what);
    cfg_write(A_STATUS, ST_REFUSED);
    check_reg(A_STATUS, ST_LOCKED, {what, ", REFUSED cleared"});
  endtask

  task automatic test_config();
    logic [127:0] word_a;
    logic [127:0] word_b;
    logic [31:0]  word_c;
    logic [7:0]   addr_a;
    logic [7:0]   addr_b;
    logic [15:0]  unlisted [$];
    logic [31:0]  got;
    longint       stop_cycle;
    longint       effect_cycle;
    int           reads;

    load_case("restart");

    // Identity and reset values
    check_reg(A_ID, ID_VALUE, "ID");
    poll_reg(A_STATUS, ST_IDLE, "IDLE after reset");
    check_reg(A_STATUS, ST_IDLE, "STATUS after reset");
    check_reg(A_STUB_SLOTS, 32'(stub_slots), "STUB_SLOTS");
    check_reg(A_CTRL, 32'h0, "reset value");
    check_reg(A_DROP_COUNT, 32'h0, "reset value");
    check_reg(A_FRAME_ERRORS, 32'h0, "reset value");
    check_reg(A_TABLE_DATA + 16'd1, 32'h0, "reset value");
    check_reg(A_TABLE_RDATA + 16'd2, 32'h0, "reset value");

    // Read-only registers ignore writes
    cfg_write(A_ID, ~ID_VALUE);
    cfg_write(A_STUB_SLOTS, 32'hFFFF_FFFF);
    cfg_write(A_TABLE_RDATA, 32'hFFFF_FFFF);
    cfg_write(A_STATUS, ST_IDLE | ST_LOCKED);
    check_reg(A_ID, ID_VALUE, "ID after a write");
    check_reg(A_STUB_SLOTS, 32'(stub_slots), "STUB_SLOTS after a write");
    check_reg(A_TABLE_RDATA, 32'h0, "TABLE_RDATA0 after a write");
    check_reg(A_STATUS, ST_IDLE, "STATUS after a write");

    // Unlisted addresses, including aliases of CTRL and ID in the upper bits
    cfg_write(16'h8001, 32'hFFFF_FFFF);
    cfg_write(16'h0101, 32'hFFFF_FFFF);
    cfg_write(16'h002A, 32'hFFFF_FFFF);
    unlisted = '{16'h0009, 16'h001C, 16'h002A, 16'h005C, 16'h8000};
    foreach (unlisted[i]) check_reg(unlisted[i], 32'h0, "unlisted address");
    check_reg(A_CTRL, 32'h0, "CTRL after unlisted writes");

    // Parameters while stopped and idle, with the bits above each width set
    foreach (param_addr[i]) cfg_write(param_addr[i], pattern(i) | ~width_mask(param_width[i]));
    foreach (param_addr[i]) check_reg(param_addr[i], pattern(i) & width_mask(param_width[i]), "parameter write while idle");

    // Window table through the staged word
    word_a = {pattern(100), pattern(101), pattern(102), pattern(103)};
    word_b = {pattern(200), pattern(201), pattern(202), pattern(203)};
    word_c = pattern(300);
    addr_a = 8'h5A;
    addr_b = 8'hA5;
    for (int j = 0; j < 4; j++) cfg_write(A_TABLE_DATA + 16'(j), word_a[32*j +: 32]);
    cfg_write(A_TABLE_WRITE, {24'h0, addr_a});
    for (int j = 0; j < 4; j++) cfg_write(A_TABLE_DATA + 16'(j), word_b[32*j +: 32]);
    cfg_write(A_TABLE_WRITE, {24'hFFFF_FF, addr_b});
    check_reg(A_TABLE_DATA + 16'd2, word_b[95:64], "TABLE_DATA2");
    cfg_write(A_TABLE_READ, {24'h0, addr_a});
    for (int j = 0; j < 4; j++) check_reg(A_TABLE_RDATA + 16'(j), word_a[32*j +: 32], "TABLE_READ of word A");
    cfg_write(A_TABLE_READ, {24'hFFFF_FF, addr_b});
    check_reg(A_TABLE_RDATA, word_b[31:0], "TABLE_READ of word B");
    check_reg(A_TABLE_RDATA + 16'd3, word_b[127:96], "TABLE_READ of word B");
    check_reg(A_STATUS, ST_IDLE, "STATUS after idle writes");

    // Run before the frame is locked takes effect at once
    cfg_write(A_CTRL, 32'hFFFF_FFFF);
    check_reg(A_CTRL, 32'h1, "CTRL run");
    check_reg(A_STATUS, 32'h0, "STATUS running, not locked");

    // Lock the frame
    @(negedge clk);
    trk_sof    = 1'b1;
    lock_cycle = cycle;
    @(negedge clk);
    trk_sof    = 1'b0;
    check_reg(A_STATUS, ST_LOCKED, "STATUS locked");

    // Five late track words, two misplaced trk_sof and one in cycle 0
    wait_phase(24);
    trk_valid = 12'b1000_0010_0001;
    drive_cycle(1'b0, 12'b0000_1000_1000);
    drive_cycle(1'b0, 12'h000);
    wait_phase(5);
    trk_sof = 1'b1;
    drive_cycle(1'b0, 12'h000);
    wait_phase(17);
    trk_sof = 1'b1;
    drive_cycle(1'b0, 12'h000);
    wait_phase(0);
    trk_sof = 1'b1;
    drive_cycle(1'b0, 12'h000);
    check_reg(A_DROP_COUNT, 32'd5, "DROP_COUNT");
    check_reg(A_FRAME_ERRORS, 32'd2, "FRAME_ERRORS");
    cfg_write(A_DROP_COUNT, 32'h0000_1234);
    cfg_write(A_FRAME_ERRORS, 32'hFFFF_FFFF);
    check_reg(A_DROP_COUNT, 32'h0, "DROP_COUNT cleared");
    check_reg(A_FRAME_ERRORS, 32'h0, "FRAME_ERRORS cleared");

    // Idle-only writes while running are refused, and REFUSED clears only
    // on a write of 1 to its bit
    cfg_write(A_QMIN, 32'h0);
    cfg_write(A_STATUS, ~ST_REFUSED);
    check_reg(A_STATUS, ST_LOCKED | ST_REFUSED, "REFUSED after a QMIN write while running");
    cfg_write(A_STATUS, ST_REFUSED);
    check_reg(A_STATUS, ST_LOCKED, "REFUSED cleared");
    expect_refused(param_addr[0], ~pattern(0), "KPHI1 write while running");
    expect_refused(param_addr[4], ~pattern(4), "LANE_CENTER5 write while running");
    expect_refused(param_addr[5], ~pattern(5), "ACCEPT_LO11 write while running");
    check_reg(param_addr[0], pattern(0) & width_mask(param_width[0]), "KPHI1 kept");
    check_reg(param_addr[2], pattern(2) & width_mask(param_width[2]), "QMIN kept");
    check_reg(param_addr[4], pattern(4) & width_mask(param_width[4]), "LANE_CENTER5 kept");
    check_reg(param_addr[5], pattern(5) & width_mask(param_width[5]), "ACCEPT_LO11 kept");

    // The staged word is not idle-only, the table commands are
    cfg_write(A_TABLE_DATA + 16'd2, word_c);
    check_reg(A_TABLE_DATA + 16'd2, word_c, "TABLE_DATA2 while running");
    expect_refused(A_TABLE_WRITE, {24'h0, addr_b}, "TABLE_WRITE while running");
    expect_refused(A_TABLE_READ, {24'h0, addr_a}, "TABLE_READ while running");
    check_reg(A_TABLE_RDATA + 16'd1, word_b[63:32], "TABLE_RDATA kept");

    // Stop early in a crossing, so RUN stays in effect until the next
    // cycle 0. No read may see IDLE before 96 cycles after that.
    do @(negedge cfg_clk); while (!(frame_phase() inside {[1:8]}));
    cfg_ready_at = $realtime;
    stop_cycle   = cycle;
    effect_cycle = stop_cycle + longint'(CROSSING) - longint'(frame_phase());
    cfg_write(A_CTRL, 32'h0);
    reads = 0;
    do begin
      cfg_read(A_STATUS, got);
      reads++;
      if (got[0] && last_ack_cycle < effect_cycle + longint'(IDLE_DELAY))
        fail($sformatf("IDLE read %0d cycles after RUN was cleared, RUN is in effect until %0d cycles after",
                       last_ack_cycle - stop_cycle, effect_cycle - stop_cycle));
      if (reads > POLL_LIMIT) begin
        $display("BENCH FAIL %s: IDLE not set after stop", test_name);
        $fatal(1, "poll limit");
      end
    end while (!got[0]);
    $display("%s: IDLE read %0d cycles after the stop was requested", test_name, last_ack_cycle - stop_cycle);
    check_reg(A_STATUS, ST_IDLE | ST_LOCKED, "STATUS stopped");
    check_reg(A_CTRL, 32'h0, "CTRL stopped");

    // The refused table write left word B in place
    cfg_write(A_TABLE_READ, {24'h0, addr_b});
    check_reg(A_TABLE_RDATA + 16'd2, word_b[95:64], "table word after refused write");

    // Restart from a core reset
    pulse_core_reset(6);
    check_core_reset_values("after core reset");
    run_case(1'b0);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  // A run may name several tests, separated by commas, which follow one
  // another from a full reset each
  string test_list;
  string test_names [$];

  initial begin
    if (!$value$plusargs("test=%s", test_list)) begin
      $display("BENCH FAIL no +test=NAME given");
      $fatal(1, "no test");
    end
    test_name = "";
    for (int i = 0; i < test_list.len(); i++) begin
      if (test_list.substr(i, i) == ",") begin
        test_names.push_back(test_name);
        test_name = "";
      end else begin
        test_name = {test_name, test_list.substr(i, i)};
      end
    end
    test_names.push_back(test_name);
    #0.1;

    foreach (test_names[n]) begin
      test_name = test_names[n];
      $display("%s: clk period %0.4f ns", test_name, period_ns);

      reset_all();

      case (test_name)
        "reset_core":      test_reset_core();
        "reset_cfg":       test_reset_cfg();
        "reset_handshake": test_reset_handshake();
        "config":          test_config();
        "table_busy":      test_table_busy();
        "run_control":     test_run_control();
        default: begin
          load_case(test_name);
          run_case(test_name == "workload");
        end
      endcase
    end
    test_name = test_list;

    repeat (4) @(negedge cfg_clk);
    if (muons_seen != muons_expected)
      fail($sformatf("%0d muons seen, %0d expected", muons_seen, muons_expected));
    if (errors != 0) begin
      $display("BENCH FAIL %s: %0d failure(s)", test_name, errors);
      $fatal(1, "%s failed", test_name);
    end
    $display("%s: %0d muons matched, %0d register accesses of %0d cfg cycles on average", test_name,
             muons_seen, access_count, access_count == 0 ? 0 : access_cycles / access_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule
