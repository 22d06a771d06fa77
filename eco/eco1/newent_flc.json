{
  "top": "newent_flc",
  "files": [
    "build/eco1/src/rtl/flc_pkg.sv",
    "build/eco1/src/rtl/flc_sync.sv",
    "build/eco1/src/rtl/flc_reset_sync.sv",
    "build/eco1/src/rtl/flc_clock_gate.sv",
    "build/eco1/src/rtl/flc_clock_mux.sv",
    "build/eco1/src/rtl/flc_scan_gate.sv",
    "build/eco1/src/rtl/flc_sram_1p.sv",
    "build/eco1/src/rtl/flc_sram_2p.sv",
    "build/eco1/src/rtl/flc_ingress.sv",
    "build/eco1/src/rtl/flc_former_fifo.sv",
    "build/eco1/src/rtl/flc_former_label.sv",
    "build/eco1/src/rtl/flc_former_union.sv",
    "build/eco1/src/rtl/flc_former_accum.sv",
    "build/eco1/src/rtl/flc_former.sv",
    "build/eco1/src/rtl/flc_divider.sv",
    "build/eco1/src/rtl/flc_finalizer.sv",
    "build/eco1/src/rtl/flc_lane.sv",
    "build/eco1/src/rtl/flc_closer.sv",
    "build/eco1/src/rtl/flc_matcher.sv",
    "build/eco1/src/rtl/flc_egress.sv",
    "build/eco1/src/rtl/flc_bist.sv",
    "build/eco1/src/rtl/flc_tap.sv",
    "build/eco1/src/rtl/newent_flc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "tck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "trst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "newent_flc_tb",
    "files": ["build/eco1/src/tb/newent_flc_tb.sv"],
    "inc": [],
    "data": ["tests/cases/eco1"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=errors",
      "+test=powerup",
      "+test=stress",
      "+test=storm",
      "+test=backpressure +seed=2",
      "+test=resets +seed=3",
      "+test=tap",
      "+test=bist",
      "+test=bist_sweep +bist_sweep=u_label_a_even,u_label_a_odd,u_label_b_even,u_label_b_odd,u_parent,u_sums_low,u_sums_high,g_lane[0],g_lane[1],g_lane[2],g_lane[3],g_lane[4],g_lane[5]",
      "+test=bist_fault +bist_corrupt=u_macro"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco1/src/model/flc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
