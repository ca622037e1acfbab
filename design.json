{
  "top": "sched",
  "files": [
    "rtl/sched_sync.sv",
    "rtl/sched_reset_sync.sv",
    "rtl/sched_clock_gate.sv",
    "rtl/sched_sram_256x64.sv",
    "rtl/sched_sram_256x32.sv",
    "rtl/sched_scorer.sv",
    "rtl/sched_select.sv",
    "rtl/sched_slice.sv",
    "rtl/sched_age.sv",
    "rtl/sched_planner.sv",
    "rtl/sched_frame.sv",
    "rtl/sched_ingest.sv",
    "rtl/sched_pathq.sv",
    "rtl/sched_regs.sv",
    "rtl/sched_apb_bridge.sv",
    "rtl/sched.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.142, "target_ns": 7.142},
    {"port": "clk_apb", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_apb_n", "active": "low", "sync": false}],
  "bench": {
    "top": "sched_tb",
    "files": ["model/sched_model.sv", "tb/sched_check.sv", "tb/sched_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": ["+test=workload", "+test=mixed +seed=1", "+test=mixed +seed=2", "+test=window",
                 "+test=edges", "+test=sync", "+test=queue", "+test=regs", "+test=reset_core",
                 "+test=reset_apb", "+test=reset_both +seed=3",
                 "+test=reset_sweep +then=test_mode"]
  },
  "spec": "doc/interface.rst",
  "model": "model/sched_model.sv",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/sched_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_point", "claimed": 8.0},
  "lineage": {"kind": "own", "documents": []}
}
