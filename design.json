{
  "top": "pdc",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_256x48.v",
    "rtl/sram_256x64.v",
    "rtl/mbist_collar.v",
    "rtl/luma_if.v",
    "rtl/proj_acc.v",
    "rtl/proj_store.v",
    "rtl/spec_fetch.v",
    "rtl/spec_lane.v",
    "rtl/peak_pick.v",
    "rtl/map_store.v",
    "rtl/constrainer.v",
    "rtl/ctrl_regs.v",
    "rtl/ahb_if.v",
    "rtl/jtag_tap.v",
    "rtl/mbist.v",
    "rtl/pass_pipe.v",
    "rtl/pdc.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.5, "target_ns": 7.5},
    {"port": "hclk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "tck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pdc_tb",
    "files": ["tb/pdc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=constrainer",
      "+test=stalls",
      "+test=frames",
      "+test=sof",
      "+test=edges",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_tap",
      "+test=mbist",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pdc_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_region_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
