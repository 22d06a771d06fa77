===========================================
Run 05: six lanes, placed, routed and GDS
===========================================

1 Setup
=======

The RTL of commit 9368cf3 was synthesized at six lanes (44,249 cells,
7,862 flops, 714,087 um2) and taken through the committed flow to GDS
at commit 116faa5 with ``make finish`` on eight threads: floorplan, grid, scan swap,
placement with two chain stitches, clock tree, global and detailed
route, fill and the GDS merge. The whole flow took under three minutes
of wall time.

2 Changes from run 02
=====================

The congestion of run 02 came from lane cells that the placer put west
of the bank column, so that their wires to the banks' pins went round
the banks' west ends, where Metal1 to Metal4 are closed. Each lane's
cells are now held in its own channel, the select and egress stand west
of the column, the channels get the spare height, and Metal2 and Metal4
are closed east of the banks so that no wire tries the east margin.

3 Results
=========

Slack is from the flow's own timing (functional constraints, placement
or global-route parasitics, slow corner for setup, both corners for
hold). The clock figures are from the project's clock script on the
routed layout, over every sink, macro clock pins included.

=========================== =========================================
Figure                      Value
=========================== =========================================
Placed instances            53,846, 13 macros among them
Setup slack, placement      +0.47 ns
Setup slack, global route   +0.16 ns
Overflow, global route      7 tracks on 8 gcell edges
Setup and hold, routed      +0.41 ns, +0.09 ns
Router violations           0
Cell area, routed           945,792 um2
Hold cells                  1,184 delay cells and 13 buffers, 1.97%
Clock insertion, slow       2.07 to 2.40 ns (limit 3.0)
Clock skew                  0.20 ns func and bist, 0.33 ns shift and
                            capture, slow corner (limit 0.7)
Scan chains                 16, 491 to 492 flops, 15 lockup latches,
                            longest hop without a latch 134.3 um
=========================== =========================================

The seven tracks of overflow lie on eight gcell edges west of the bank
column. Detailed routing cleared them with no violation, so the flow
allows up to ten; a larger overflow stops it.

4 Not checked here
==================

Power, IR drop, DRC and LVS are judged by the whole sign-off run
(run 06). Eleven of the fifteen lockup latches carry hops inside one
clock quadrant that placement left over 150 um long; such a hop passes
the latch, and its length (up to about 1,200 um) is not otherwise
bounded.
