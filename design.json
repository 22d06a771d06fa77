{
  "top": "newent_flc",
  "files": [
    "rtl/flc_pkg.sv",
    "rtl/flc_sync.sv",
    "rtl/flc_reset_sync.sv",
    "rtl/flc_clock_gate.sv",
    "rtl/flc_clock_mux.sv",
    "rtl/flc_scan_gate.sv",
    "rtl/flc_sram_1p.sv",
    "rtl/flc_sram_2p.sv",
    "rtl/flc_ingress.sv",
    "rtl/flc_former_fifo.sv",
    "rtl/flc_former_label.sv",
    "rtl/flc_former_union.sv",
    "rtl/flc_former_accum.sv",
    "rtl/flc_former.sv",
    "rtl/flc_divider.sv",
    "rtl/flc_finalizer.sv",
    "rtl/flc_lane.sv",
    "rtl/flc_closer.sv",
    "rtl/flc_matcher.sv",
    "rtl/flc_egress.sv",
    "rtl/flc_bist.sv",
    "rtl/flc_revision.sv",
    "rtl/flc_tap.sv",
    "rtl/newent_flc.sv"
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
    "files": ["tb/newent_flc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload,sweep_every_group,sweep_two_frames,sweep_one_group",
      "+test=random +seed=1",
      "+test=errors,sweep_defer_end,sweep_after_answer,sweep_hold_crossing",
      "+test=powerup,sweep_overlap",
      "+test=stress,rate_lines,rate_checkerboard,rate_vees,rate_mix,rate_merged,rate_lines_after,rate_after_groups,rate_half_choice",
      "+test=storm,sweep_close,duration_jumps,fold_order,occupancy_lone,union_nonroot,sweep_whole_table",
      "+test=backpressure +seed=2",
      "+test=resets +seed=3",
      "+test=tap,bist_status,bist_after_defer",
      "+test=bist",
      "+test=bist_sweep +bist_sweep=u_label_a_even,u_label_a_odd,u_label_b_even,u_label_b_odd,u_parent,u_sums_low,u_sums_high,g_lane[0],g_lane[1],g_lane[2],g_lane[3],g_lane[4],g_lane[5]",
      "+test=bist_fault,bist_trst +bist_corrupt=u_macro"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/flc_model.py",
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
