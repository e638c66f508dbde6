{
  "top": "tmc_tile",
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
    "rtl/tmc_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9596,
      "target_ns": 0.9596
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tmc_tb",
    "files": [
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
      "rtl/tmc_top.sv",
      "tb/tmc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dr1_banks",
      "+test=dr2_dedup",
      "+test=dr4_swap,stale_slots",
      "+test=dr5_ties",
      "+test=dr6_late,dr11_wrap,slot_sweep",
      "+test=limits",
      "+test=random",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=config",
      "+test=table_busy,run_control"
    ],
    "instance": "dut.u_tile_0"
  },
  "spec": "doc/spec.rst",
  "model": "model/tmc_model.cpp",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tmc_tile/config.mk",
    "sdc": [
      "constraints/tmc_tile_func.sdc",
      "constraints/tmc_tile_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
