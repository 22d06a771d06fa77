# ------------------------------------------------------------------
# settings.tcl    Layout settings of the block by stage
# ------------------------------------------------------------------

# ==================================================================
# Design and inputs
# ==================================================================
set design            [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : {newent_flc}}]
set level             [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : $design}]
set threads           8

set kit               $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform          $::env(FLOW_HOME)/platforms/ihp-sg13g2
# The sign-off reads the layout with the platform's LEF, whose via rules
# are named otherwise than the kit's, so the layout is made with it too.
set tech_lef          $platform/lef/sg13g2_tech.lef
set cell_lef          $platform/lef/sg13g2_stdcell.lef
# The cells are timed with the platform's Liberty, as sign-off times
# them: the kit's later views read setup 0.16 ns worse on run 12.
set cell_lib_dir      $platform/lib
set cell_lib          $cell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_corner       slow_1p08V_125C
set fast_cell_lib     $cell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
set fast_sram_corner  fast_1p32V_m55C
set typ_cell_lib      $cell_lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib

set sram_masters {
  RM_IHPSG13_1P_512x16_c2_bm_bist
  RM_IHPSG13_2P_512x16_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}

set dont_use {
  sg13g2_lgcp_1
  sg13g2_sighold
  sg13g2_slgcp_1
  sg13g2_dfrbp_2
}

# ==================================================================
# Floorplan
# ==================================================================
set aspect            1.5
set utilization       0.52
# The outline is the chip's: 400 rows give the die of 2302.08 x
# 1534.68 um, 52.3% at the start for revision G's 21 group ends. The
# 391 rows of release 1.5 (2251.20 x 1500.66 um) were held until the
# ends outgrew them.
set core_rows         400
set core_margin       10.0
set site              CoreSite

# Macros keep this much room free of cells on every side, but this
# much on the edge that holds their pins
set macro_halo        10.0
set macro_pin_halo    $macro_halo
# Space between macros that meet at an edge without pins
set macro_spacing     15.0
# Cells per channel area, halos excluded
set channel_density   0.60
# Placement grew the cells by 8% (buffers, sizing, tie cells)
set cell_growth       1.08
set channel_min       40.0
# Height between the two middle banks, which carries only the output
# stream to its pins on the east edge
set egress_gap        120.0
# Strip under the label column where it overlaps the sums pair. Nets
# between the logic west of the sums and north of them cross it, and
# at 15 um it overflowed at global route by 54 tracks (runs/11).
set label_sums_gap    60.0
set finalizer_gap_min 360.0
# Pairs of banks placed apart from the column, north of the sums, and
# the street that they leave west of the column
set apart_pairs       0
set apart_gap         180.0
set parent_clearance  100.0
# Gcell of the global router, and how far a bank's pin edge stands past
# one of its lines
set gcell_size        7.2
set gcell_offset      0.8

# Macro roles: master, instance pattern
set label_master      RM_IHPSG13_1P_512x16_c2_bm_bist
set parent_master     RM_IHPSG13_2P_512x16_c2_bm_bist
set sums_master       RM_IHPSG13_1P_512x64_c2_bm_bist
set bank_master       RM_IHPSG13_1P_64x64_c2_bm_bist

set label_a_even      *u_label_a_even*
set label_a_odd       *u_label_a_odd*
set label_b_even      *u_label_b_even*
set label_b_odd       *u_label_b_odd*
set parent_pattern    *u_parent*
set sums_low          *u_sums_low*
set sums_high         *u_sums_high*
set bank_pattern      *u_bank*
set lanes             6

# Cells that each channel holds, by instance pattern, and the matcher's
# and the egress's own cells, which are only reported
set label_cells       {*u_former.u_label_* *u_former.u_parent* *u_former.u_labeller* *u_former.u_union*}
set sums_cells        {*u_former.u_sums_* *u_former.u_accum*}
set finalizer_cells   {*u_finalizer.*}
set select_cells      {*u_matcher.* *u_egress.*}
set lane_regexp       {g_lane\\?\[(\d+)\\?\]}

# ==================================================================
# Pins
# ==================================================================
set pin_hor_layer     Metal3
set pin_ver_layer     Metal2
set input_span        240.0
set clk_offset        20.0
set south_pins        {tck trst_n tms tdi tdo tdo_en scan_mode scan_en scan_in* scan_out* rst_n}

# ==================================================================
# Power grid
# ==================================================================
set rail_width        0.44
set m4_width          1.2
set m4_offset         21.4
set m5_width          2.0
set m5_pitch          60.48
set m5_offset         20.0
set tm1_width         10.0
set tm1_pitch         60.0
set tm1_offset        17.0
set sram_m5_width     2.0
set sram_m5_pitch     20.0
set sram_m5_offset    8.0
set taps_per_edge     3
set tap_depth         6.0

# ==================================================================
# Scan
# ==================================================================
set scan_pairs {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_enable_net   scan_en
set tie_low_cell      sg13g2_tielo
set tie_low_port      L_LO
set tie_high_cell     sg13g2_tiehi
set tie_high_port     L_HI
# Constant loads a tie cell, and their span in um (width plus height)
set tie_group_max     8
set tie_group_span    1e9
set tie_macro_max     4
set tie_macro_span    40.0
# Scan enable tree: loads a buffer, span of a leaf group, and the cell
# for each span that a buffer drives
set scan_enable_fanout 8
set scan_enable_span   1e9
set scan_enable_cells  {150 sg13g2_buf_2 500 sg13g2_buf_4 1200 sg13g2_buf_8 100000 sg13g2_buf_16}

# ==================================================================
# Placement
# ==================================================================
set signal_layers     Metal2-Metal5
set place_density     0.45
set slew_margin       50
set cap_margin        20
set worst_paths       10
# Every layer keeps less in hand than is usual at this size, because
# the wires into the lane channels crowd the west ends of the banks:
# 0.65, 0.5 and 0.15 left about 200 tracks over capacity there. With
# Metal2 at 0.45, revision B's netlist overflowed there by 20 tracks
# at global route (run 17), where release 1.2's had 7; at 0.3, as the
# eight-lane block has had since run 15, by 3.
set route_adjustments {Metal2 0.3 Metal3 0.35 Metal4 0.05 Metal5 0.05}

# ==================================================================
# Spare cells
# ==================================================================
# Clusters stand on a grid of about spare_pitch um, whose outer lines
# are spare_pull um nearer the core's edges than half a pitch. A grid
# point without free rows within a third of spare_search um is dropped;
# clusters are then added, each within spare_search um of the row point
# farthest from a cell of some kind, until every row point lies within
# spare_reach um of each kind. That is 8 um short of the 150 um target,
# since the plan samples the rows every 4.8 um and a cluster's cells
# spread about its point; at 4 um short, revision G's grade read 150.6
# um where the plan had bound 146.0. The bank
# column's west edge, with its channel mouths and the banks' west ends,
# stays clear for spare_mouth um on either side.
set spare_pitch       140.0
set spare_pull        15.0
set spare_search      70.0
set spare_reach       142.0
set spare_mouth       40.0

# ==================================================================
# Clock tree and repair behind it
# ==================================================================
set port_buffer       sg13g2_buf_4
set buffer_pattern    sg13g2_buf_*
set clock_port        clk
set clock_layers      Metal2-Metal5
set trunk_rule        clock_trunk
set trunk_cell        sg13g2_buf_16
set trunk_step        900.0
set tree_cells        {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cluster_size      8
set cluster_diameter  100.0
# Tree buffers that drive more than this, in pF, get the trunk cell
set clock_net_cap_max 0.2
# Leaves of the tree under this load, in pF, get the middle tree cell
set clock_leaf_cap    0.09
# Liberty's fanout limit, which binds clock nets too
set clock_fanout      8
# Macro clock pins earlier than the registers by this much, in ns, get
# one more buffer
set macro_window      0.06
# Masters clocked early on purpose, the offset in ns before the register
# mean that the tree aims at for them, and the window that the clock
# check and the post-route ECO hold them to
set early_macros      {}
set macro_early       0.0
set macro_early_window {0.0 0.0}
# Shift in ns of that aim, and of the ECO's aim in the window, for a
# master whose read path binds, as a list of master and shift
set macro_early_shift {}
# Quadrant levelling: share of sinks at each end of a quadrant left out
# of its window, cells of a delay chain, the delay in ns that a link
# may pass the wanted one by, and links a chain at most
set balance_trim      0.005
set balance_cells     {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set balance_tolerance 0.02
set balance_buffers_max 8
# Share of registers above the levelling's ceiling, width in ns of the
# window below it into which early branches are delayed, and the weight
# of the global-route estimate against the placement estimate in the
# arrivals that it judges
set balance_top       0.05
set balance_window    0.15
set balance_route_weight 0.5
# Latest that a macro clock pin is delayed to, in ns after the register
# mean
set balance_macro_above 0.03
# Latest register of a branch, in ns after the register mean, past which
# the branch gets a buffer of its own from an earlier tree net
set balance_late_cap  0.25
# A load moved off a net across a macro: farthest new driver in um, and
# wire delay in ns/um counted against it
set balance_reach     300.0
set balance_wire_delay 0.00075
# Clock gates get a copy for each group of their flops that spans at
# most gate_span (width plus height) and holds at most gate_group_max,
# the fanout limit. Copies of sixteen flops with two buffers drew 0.5
# mW less clock power but left 0.86 ns of skew.
set gate_pattern      sg13g2_slgcp_*
set gate_span         200.0
set gate_group_max    8
# A copy drives its flops itself up to a load in pF, else through the
# first buffer that can; each limit gives about 110 ps of slew at the
# typical corner, where sign-off allows 150
set gate_drives       {0.02 gate 0.048 sg13g2_buf_2 0.095 sg13g2_buf_4 0.19 sg13g2_buf_8}
set gate_wire_cap     0.00017
set gate_pin_cap      0.003
# Slew at the slow corner over which a buffer behind a gate is enlarged
# after routing (about 130 ps at typical)
set clock_leaf_slew   0.2
# Offset from the register mean, in ns, that resizes such a buffer
set clock_trim        0.1
# Buffers on the latest register's clock path that the ECO may enlarge
set late_steps        24
# A register this far before the register mean, in ns, gets a buffer of
# its own after routing
set clock_sink_early  0.25
# Gated flops later than the register mean by this, in ns, move their
# gate up the tree
set gate_late         0.1
set gate_early        0.08
set gate_lift_max     2
# Capacitance of each corner against the extraction, as sign-off times
# them: the slow corner 12% more, the fast one 12% less
set rc_scale          {slow 1.12 typ 1.0 fast 0.88}
set plain_buffers     {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set setup_margin      0.2
set hold_margin       0.12
# Constraints that hold repair reads beside the flow's own
set test_sdc          capture.sdc

# ==================================================================
# Routing
# ==================================================================
set route_layers      Metal2-Metal5
set antenna_cell      sg13g2_antennanp
set antenna_margin    30
set antenna_rounds    3
set hold_rounds       3
set route_hold_margin 0.1
set fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ==================================================================
# Post-route ECO
# ==================================================================
set eco_modes         {func bist shift capture}
set eco_setup_margin  0.3
# Least setup and hold slack of the release in every scene
set setup_floor       0.15
set hold_floor        0.08
# ECO_HOLD_MARGIN widens the hold margin of one run, to try the repair
# on a layout that meets the normal one.
set eco_hold_margin   [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : $route_hold_margin}]
# The routed wires are final, so only a net beyond its limit is repaired
set eco_slew_margin   0
# Power recovery after the repairs, down to its own setup margin, and
# what it leaves alone. It is off unless ECO_RECOVER_POWER is 1: on a
# six-lane trial of revision D it resized 1,294 cells, so 3,188 nets were
# routed again around the congestion, and one broadcast net came back
# at 0.39 pF in place of 0.15 on a buf_1 (setup -0.669 ns, four limits
# missed); without it 341 nets were routed again and setup read +0.326.
set eco_power_margin  0.35
set eco_power_load_max 0.08
set eco_recover_power [expr {[info exists ::env(ECO_RECOVER_POWER)] ? $::env(ECO_RECOVER_POWER) : 0}]
set eco_keep_masters  {^sg13g2_(slgcp|dlygate|tie|dllrq|antenna)}
set eco_keep_names    {^(clkbuf_|clock_|scan_enable_|port_buffer|input|output|hold)}
set eco_cap_margin    0

# ==================================================================
# Block
# ==================================================================
# Another block's settings, where they differ from these, then those of
# a second implementation of it
set names [expr {$level eq $design ? [list $design] : [list $design $level]}]
foreach name $names {
  set block_settings [file join [file dirname [info script]] $name.tcl]
  if {[file exists $block_settings]} {
    source $block_settings
  }
}
