{
  "top": "srh_pipe",
  "files": [
    "rtl/srh_clock_gate.v",
    "rtl/srh_sram_256x64.v",
    "rtl/srh_sram_256x128.v",
    "rtl/srh_policy_match.v",
    "rtl/srh_path_select.v",
    "rtl/srh_list_fetch.v",
    "rtl/srh_bsid_stage.v",
    "rtl/srh_result_check.v",
    "rtl/srh_pipe_config.v",
    "rtl/srh_pipe.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "srh_tb",
    "files": [
      "rtl/srh_sync.v",
      "rtl/srh_reset_sync.v",
      "rtl/srh_spine_lane.v",
      "rtl/srh_reg_port.v",
      "rtl/srh_broadcaster.v",
      "rtl/srh_reset_tree.v",
      "rtl/srh_top.v",
      "tb/srh_model_pkg.sv",
      "tb/srh_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=directed",
      "+test=config_race",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both"
    ],
    "instance": "dut.u_pipe0"
  },
  "spec": "doc/plan.rst",
  "model": "tb/srh_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/srh_pipe.func.sdc",
      "constraints/srh_pipe.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_descriptors_per_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
