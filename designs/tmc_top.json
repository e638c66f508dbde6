{
  "top": "tmc_top",
  "files": [
    "rtl/tmc_pkg.sv",
    "rtl/tmc_clock_gate.sv",
    "rtl/tmc_trk_in.sv",
    "rtl/tmc_win_if.sv",
    "rtl/tmc_prop.sv",
    "rtl/tmc_stub_buf.sv",
    "rtl/tmc_match.sv",
    "rtl/tmc_score.sv",
    "rtl/tmc_quality.sv",
    "rtl/tmc_resolve.sv",
    "rtl/tmc_iso.sv",
    "rtl/tmc_cand_buf.sv",
    "rtl/tmc_params.sv",
    "rtl/tmc_dedup.sv",
    "rtl/tmc_tile.sv",
    "rtl/tmc_sync.sv",
    "rtl/tmc_reset_sync.sv",
    "rtl/tmc_reset_stage.sv",
    "rtl/tmc_reset_pipe.sv",
    "rtl/tmc_window_ram.sv",
    "rtl/tmc_lane_in.sv",
    "rtl/tmc_stub_rx.sv",
    "rtl/tmc_stub_route.sv",
    "rtl/tmc_stub_half.sv",
    "rtl/tmc_mu_row.sv",
    "rtl/tmc_mu_out.sv",
    "rtl/tmc_cfg_port.sv",
    "rtl/tmc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9596,
      "target_ns": 0.9596
    },
    {
      "port": "cfg_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tmc_tb",
    "files": [
      "tb/tmc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dr1_banks,dr2_dedup +cfg_period_ns=3.1",
      "+test=dr4_swap,stale_slots +cfg_period_ns=3.1",
      "+test=dr5_ties +cfg_period_ns=3.1",
      "+test=dr6_late,dr11_wrap,slot_sweep +cfg_period_ns=3.1",
      "+test=limits +cfg_period_ns=3.1",
      "+test=random +cfg_period_ns=3.1",
      "+test=reset_core +cfg_period_ns=3.1",
      "+test=reset_cfg",
      "+test=reset_handshake",
      "+test=config +cfg_period_ns=3.1",
      "+test=table_busy,run_control +cfg_period_ns=3.1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tmc_model.cpp",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "tb/models/fakeram_256x128.sv"
    },
    {
      "name": "tmc_tile"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tmc_top/config.mk",
    "sdc": [
      "constraints/tmc_top_func.sdc",
      "constraints/tmc_top_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency_cycles",
    "claimed": 43
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
