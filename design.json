{
  "top": "coyote_rdo",
  "files": [
    "rtl/tmr_register.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_256x48.v",
    "rtl/sram_512x32.v",
    "rtl/rx_line.v",
    "rtl/grp.v",
    "rtl/dtab.v",
    "rtl/hfifo.v",
    "rtl/framer.v",
    "rtl/xbar.v",
    "rtl/timebase.v",
    "rtl/ctrl_counter.v",
    "rtl/ctrl_axi.v",
    "rtl/ctrl_regs.v",
    "rtl/ctrl.v",
    "rtl/coyote_rdo.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "clk_ctrl", "period_ns": 17.02, "target_ns": 17.02}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ctrl_n", "active": "low", "sync": false}],
  "bench": {
    "top": "coyote_rdo_tb",
    "files": ["tb/coyote_rdo_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=one_link",
      "+test=counting",
      "+test=registers",
      "+test=framing",
      "+test=order",
      "+test=drain",
      "+test=reset_core",
      "+test=reset_ctrl",
      "+test=reset_both +verilator+rand+reset+2 +seed=7",
      "+test=protocol",
      "+test=reset_accept"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/coyote_rdo_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/coyote_rdo_func.sdc"]},
  "goal": {"figure": "bench_link_hits_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
