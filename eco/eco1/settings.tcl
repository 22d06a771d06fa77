# ------------------------------------------------------------------
# settings.tcl    Settings of ECO 1 on the routed blocks
# ------------------------------------------------------------------

# Prefix of every cell and net that the ECO adds
set eco_prefix          eco1_

# Largest shift in ns that an existing clock sink may take from the new
# flops' load on its gate copy; beyond it the new flops get a copy of
# their own (review F3)
set eco_clock_shift     0.020

# Loads that a net may drive after the ECO, Liberty's fanout limit
set eco_fanout          8

# Scan hops at most this long in um, and chains within one flop
set eco_scan_hop        150.0
set eco_scan_chains     16

# Repair of the changed cones: margins as the release's routed stages
set eco_setup_margin    0.2
set eco_hold_margin     0.1
set eco_repair_rounds   3

# Cells that the sweep never takes out: registers, latches, gates,
# macros and physical cells
set eco_keep_masters    {^sg13g2_(s?dfrbp|dll|dlh|slgcp|lgcp|fill|decap|antenna|sighold)}

# Tree nets tried for a new gate copy: the nearest this many, within
# this distance in um of its flops, driven by one of these cells. The
# placement estimate of the shift read a third of the routed one, so a
# net is kept only under a share of the limit.
set eco_clock_tries     24
set eco_clock_reach     400.0
set eco_clock_drivers   {sg13g2_buf_8 sg13g2_buf_16}
set eco_clock_shift_aim 0.006
# Buffer between a new gate copy and its flops
set eco_clock_buffer    sg13g2_buf_4
