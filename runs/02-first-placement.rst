==================================
Run 02: first placement, 8 lanes
==================================

1 Setup
=======

The netlist of commit 498e816 at eight lanes (49,778 cells) was placed on
the floorplan of commit 3477f1f: core 2355.36 x 1561.14 um, 51.64%
starting utilization with scan flops, macros by query, and timing-driven
global placement. Timing is from the functional constraints at the slow
corner with placement parasitics.

2 Results
=========

The figures below are from the detailed placement log.

==================== ============
Figure               Value
==================== ============
Worst setup slack    +0.68 ns
Total negative slack 0
Placed cells         59,927
Utilization placed   53%
Overflow (trial GR)  21,600 H, 5,100 V
==================== ============

The worst path runs from the parent table's port B output into its read
register (+0.68 ns), then from the former's FIFO pointer into the
accumulator (+0.69 ns).

3 Congestion
============

A trial global route, only to read congestion, overflowed along
x = 1570 to 1590 um, the west ends of the 784.5 um flash banks. The
report names the banks' DOUT registers, lane close and write words, and
``m_axis_tdata``::

  violation type: Horizontal congestion
    srcs: ... u_matcher.g_lane\[0\].u_lane.close_word\[31\]
          u_matcher.g_lane\[0\].u_lane.u_bank.dout\[39\] ...
    comment: capacity:22 usage:34 congestion:12

The banks block Metal1 to Metal4, so every wire between a lane channel
and the select logic went round their west ends. The lanes were changed
to pass close words and the joined flash's first frame as chains from
lane to lane and to build their write words locally (commit 361bec1),
which removes one 64-bit bus for each lane. Keeping each lane's cells in
its own channel is left to the routing stage.
