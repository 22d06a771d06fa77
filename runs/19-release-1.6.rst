===================================================================
Run 19: release 1.6, revision C with spare cells and revision cells
===================================================================

Revision C adds spare clusters and a metal-programmable version field
to all three implementations, built again from the sources with
release 1.5's flow, outlines and pins (datasheet, section 12). The RTL
change is ``flc_revision`` and the TAP's capture of
``{version, IDCODE_VALUE[27:0]}``. Synthesis keeps the four revision
tie cells, each driving one gate of the IDCODE capture logic; the
synthesized cells are 37,560, 43,221 and 43,533 (run 18: 37,456, 43,174
and 43,461), and the bench passes unchanged on the RTL.

1 Outline and pins
==================

The grade was held by neither its rows nor its pins. It is now held at
418 rows, and its pins at a table written by ``scripts/pin_table.py``
from release 1.5's abstract; the tables of the 120 MHz blocks, written
again from release 1.5's abstracts, are unchanged but for their source
line. Release 1.5's three LEFs are fixtures, and make signoff runs
``make lef-dropin`` on every level against its own.

2 Spare plan at placement
=========================

The clusters are created after global placement (``flow/spares.tcl``),
at sites chosen by ``flow/spare_plan.py``, and judged by
``scripts/check_spares.py`` on the placed DEF. The plan went through
the trials below, each on the placed databases of all three levels.

===== ================================================ ===================== ================================================
Trial Plan                                             Clusters              Result
===== ================================================ ===================== ================================================
A     Square grid of 140 um, grid points on macros     155 (six lanes)       3.1% of the cell area at placement, over the 3%
      moved to the nearest free rows                                         ceiling; 36 clusters added for reach
B     Every other grid point (diagonal grid), outer    127, 142, none        The rows' step was 147.6 um, over the pitch, so
      lines by rounding the core to whole pitches                            the interior needed clusters added; the grade
                                                                             stopped on a row point between two banks'
                                                                             halos, a 4 um sliver where no cell fits, which
                                                                             the plan now leaves out (190 clusters then)
C     Step no larger than the pitch, clusters added    117, 133, 134         The check read 151.6 um on the grade: the plan
      where most row points gain                                             sampled every other row and missed one above
                                                                             the low sums' halo; the eight-lane global
                                                                             route overflowed by 245 tracks beside clusters
                                                                             at the banks' west ends
D     Every row sampled every 4.8 um, plan bound 146   116, 132, 132         Reach 146.4, 146.3 and 145.9 um; 2.43%, 2.41%
      um, the bank column's west edge kept clear for                         and 2.41% of the cell area at placement
      40 um either side
===== ================================================ ===================== ================================================

Placement of trial D against run 18, worst setup slack with ideal
clocks, is listed below.

================= ============ ============ =================
Level             Run 18       Trial D      Utilization
================= ============ ============ =================
newent_flc        +0.11 ns     +0.31 ns     55% to 56%
newent_flc8       +0.59 ns     +0.46 ns     55% to 56%
newent_flc8_135   -0.12 ns     +0.07 ns     54% to 55%
================= ============ ============ =================

3 Tied clock pins at sign-off's early run
=========================================

Sign-off's early run of trial C's placement of ``newent_flc`` (117
spare flops, every ``CLK`` on a tie net) passed its constrained check,
which lists unclocked registers:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  constrained  33 of 33 items passed, 113 s
    PASS  exceptions   3 of 3 items passed, 113 s
    PASS  sdc          39 of 39 items passed, 113 s

The spare flops therefore keep their clock pins tied, and the fallback
to gated leaf nets is not used. The project's clock and scan checks
leave them out by name and report them as a class.

4 Global route
==============

Global route of each level is listed below beside run 18's.

================= ============================ ============================
Level             Run 18                       Run 19
================= ============================ ============================
newent_flc        2 tracks over, +0.26 ns      4 tracks over, +0.79 ns
newent_flc8       6 tracks over, +0.49 ns      216 tracks over, +0.22 ns
newent_flc8_135   0 tracks over, -0.18 ns      3 tracks over, -0.15 ns
================= ============================ ============================

The eight-lane block's overflow sits in the passage between the apart
pair of lanes 6 and 7 and the back-to-back banks of lanes 3 and 4
(x 1300 to 1600 um, y 1100 to 1300 um), mostly vertical. It is not the
spares': a placement of the same netlist without them read 450 at the
placement's congestion probe, against 293 with them and 20 in run 18,
and this revision's placer stopped its routability loop after four
estimates, where run 18's took eight. A soft blockage over the passage
brought global route to 81 tracks; instead, the placement as it stands
was routed in full with the limit raised, and detailed routing ended
with no violation in 51 s, so the block's overflow limit is 240 and its
floorplan is unchanged.

5 Clock skew
============

The first full layouts missed the skew target of 0.60 ns by 5 ps
(``newent_flc``) and 11 ps (the grade), each through its earliest sinks
alone. The clock check's report named them:

::

    newent_flc, func slow: clk 9125 sinks, 2.139 to 2.744 ns, skew 0.605
           early     2.139 u_matcher.g_lane[1].u_lane.write_first[3]$_DFF_P_/CLK
    newent_flc8_135, func slow: clk 10437 sinks, 2.241 to 2.852 ns, skew 0.611
           early     2.241 u_matcher.g_lane[0].u_lane.lane_frame[7]$_DFF_P_/CLK

The four ``write_first`` flops stand behind one small gate buffer that
the trims' three rounds left 0.28 ns early; ``lane_frame[7]`` hangs on
an inner net of the tree beside a tree buffer, 0.42 ns early. The ECO
stage now buffers each register more than 0.25 ns before the register
mean, macros left to their own steering. The first form of that step
also took the grade's early macros and broke its setup (-0.162 ns); it
skips macros since.

================= ========================== ==========================
Level             Before                     After
================= ========================== ==========================
newent_flc        skew 0.605 ns, +0.453 ns   skew 0.457 ns, +0.453 ns
newent_flc8_135   skew 0.611 ns, +0.107 ns   skew 0.558 ns, +0.107 ns
================= ========================== ==========================

6 Buffers of the power recovery
===============================

The eight-lane block's final timing listed a slew and a load over their
limits at the slow corner (and the load at the fast corner):

::

    Pin rebuffer88365/X ^ (corner func_slow)
    max capacitance    0.30
    capacitance        0.43
    Slack             -0.13 (VIOLATED)

The post-route power recovery had inserted ``rebuffer88365``, a
``buf_1``, on a net of 0.43 pF; the new net had no extracted wire, so
the design-rule repair after it read none. The recovery inserted 46
buffers on the eight-lane block, 17 on ``newent_flc`` and none on the
grade. Four ways of keeping it from doing so were run on the eight-lane
block's routed database, each through the ECO stage and final timing.

======================================== ========== ========== ======== ==================
Power step                               Setup (ns) Hold (ns)  Limits   Buffers inserted
======================================== ========== ========== ======== ==================
As in release 1.5                        +0.399     +0.101     3        46
dont_touch on nets over 0.08 pF          -0.664     +0.098     14       53
-skip_buffering                          +0.399     +0.101     3        46
-sequence size                           +0.426     +0.060     0        1
Inserted buffers taken out again         +0.398     +0.101     0        0 left
======================================== ========== ========== ======== ==================

The last is kept: the buffers that the recovery inserts are removed
before the design-rule, setup and hold repairs.

7 Clock slew at far registers
=============================

The first clean sign-off of the three levels (commit 909ebbe) passed
the grade and failed the clocks check of both 120 MHz blocks, each on
one register clock pin at the typical corner:

::

    newent_flc   fail slew/func/typ_1p20V_25C: 270 ps (at most 150),
                 u_matcher.g_lane[1].u_lane.write_first[12]$_DFF_P_/CLK; 1 of 9169 pins over
    newent_flc8  fail slew/func/typ_1p20V_25C: 161.37 ps (at most 150),
                 u_matcher.g_lane[7].u_lane.u_bank.dout[22]$_DFF_P_/CLK; 1 of 10475 pins over

On ``newent_flc`` the flop stands north of lane 1's bank and the buffer
behind its gate copy south of it, 164 um apart, and the route runs
round the bank's west end, about 1.3 mm. The ECO stage now puts a
buffer in front of each register clock pin beyond the leaf slew limit
of 0.2 ns at the slow corner, at the end of the macro that stands
between the register and its driver, or half way to the driver. Sign-off's
clocks check of ``newent_flc`` then passed (26 of 26 items), with setup
+0.421 ns, hold +0.100 ns and skew 0.481 ns; the grade's ECO stage
finds no such pin and its layout is unchanged.

8 Release runs
==============

``make signoff SIGNOFF_ARGS=--record`` ran for the three levels from one
fresh clone of commit a2c2fc6 with an empty build folder, side by side
on five cores each, the eight-lane block started 10 minutes after the
others. ``newent_flc`` ended SIGNOFF PASS in 60 min 39 s and the grade
SIGNOFF PASS in 74 min 20 s, 29 checks each (lock, frozen, rebuilt, levels
and record not applicable), with every check of the project's own
passing; the grade's clock check reports three early macros outside
their window as open (``signoff/pending``, ``early_macro_window``). The
eight-lane block's run had passed every check of the project's own and
24 of sign-off's checks when the machine ran out of memory, with CI
started beside the three, and killed the sign-off command after 42
min. ``make signoff SIGNOFF_ARGS=--record BLOCK=newent_flc8`` was then
run again in the same clone: it rebuilt nothing, ran only the sign-off
command, and ended SIGNOFF PASS in 60 min 52 s. The first clean run, of
909ebbe, gave the grade the same layout and SIGNOFF PASS; its 120 MHz
blocks failed only the clock slew (section 7).

The figures below stand beside run 18's (release 1.5).

=================================== ========= ========= ========= ========= ========= =========
Figure                              flc 18    flc 19    flc8 18   flc8 19   135 18    135 19
=================================== ========= ========= ========= ========= ========= =========
Synthesized cells (sign-off)        37,456    37,547    43,174    43,206    43,461    43,518
Starting utilization                52.13%    52.17%    52.38%    52.42%    51.67%    51.71%
Placed instances, fill excluded     49,995    51,196    57,599    60,569    57,517    60,585
Cell area, fill excluded (um2)      995,540   1,013,301 1,141,905 1,180,167 1,139,802 1,180,498
Spare cells (um2)                   none      23,391    none      26,614    none      26,614
Global route overflow (tracks)      2         4         6         216       0         3
Sign-off setup (ns)                 +0.364    +0.450    +0.440    +0.399    +0.089    +0.109
Sign-off hold (ns)                  +0.100    +0.099    +0.084    +0.101    +0.097    +0.099
Insertion, slow (ns)                2.556     2.741     2.880     2.669     2.823     2.852
Skew, slow (ns)                     0.349     0.481     0.466     0.426     0.584     0.558
Hold cells                          3.48%     2.72%     2.84%     3.34%     2.94%     2.91%
Power at BIST, sign-off (mW)        77.18     76.76     86.16     86.92     97.20     98.15
Clock power, sign-off (mW)          16.34     15.99     18.85     19.42     21.49     22.28
IR at 1.25 x peak, VDD (%)          0.794     0.789     0.766     0.767     0.841     0.853
IR at 1.25 x peak, VSS (%)          0.755     0.754     0.722     0.711     0.797     0.800
Current density, worst              59.4%     58.9%     72.3%     73.8%     81.8%     82.7%
Chains: longest hop (um)            142.8     107.8     143.8     139.4     138.4     140.2
Chains: lockup latches              5         4         4         4         4         6
Wire length (m)                     4.58      4.69      5.45      5.73      5.50      5.52
=================================== ========= ========= ========= ========= ========= =========

Every chain holds 572 to 573 flops (six lanes) or 654 to 655 (eight), as
in run 18, since the spare flops are not stitched. The spares take 0.71
point of placed utilization on ``newent_flc`` (23,391 of 3,297,432 um2
of core), and 0.72 on the eight-lane levels. Spare leakage is under
0.01 mW in sign-off's power, and IR and current density moved by less
than a tenth of a point. Every LEF is a drop-in for release 1.5's:
``make lef-dropin`` finds the outline, 177 pins and 187 pin shapes
equal on all three.

9 Revision cells
================

The four revision cells and their partners of each level are listed
below, from the spare check on the final layouts (cell centres in um;
each partner stands 1.92 um east of its revision cell, in the same row).

================= === ===== ============================================ ==================
Level             Bit Value Revision cell                                Centre
================= === ===== ============================================ ==================
newent_flc        0   0     ``u_tap.u_revision.g_bit[0].g_low.u_tie``    1219.68, 43.47
newent_flc        1   1     ``u_tap.u_revision.g_bit[1].g_high.u_tie``   1223.52, 43.47
newent_flc        2   0     ``u_tap.u_revision.g_bit[2].g_low.u_tie``    1227.36, 43.47
newent_flc        3   0     ``u_tap.u_revision.g_bit[3].g_low.u_tie``    1231.20, 43.47
newent_flc8       0   0     ``u_tap.u_revision.g_bit[0].g_low.u_tie``    1255.68, 77.49
newent_flc8       1   1     ``u_tap.u_revision.g_bit[1].g_high.u_tie``   1259.52, 77.49
newent_flc8       2   0     ``u_tap.u_revision.g_bit[2].g_low.u_tie``    1263.36, 77.49
newent_flc8       3   0     ``u_tap.u_revision.g_bit[3].g_low.u_tie``    1267.20, 77.49
newent_flc8_135   0   0     ``u_tap.u_revision.g_bit[0].g_low.u_tie``    1315.20, 32.13
newent_flc8_135   1   1     ``u_tap.u_revision.g_bit[1].g_high.u_tie``   1319.04, 32.13
newent_flc8_135   2   0     ``u_tap.u_revision.g_bit[2].g_low.u_tie``    1322.88, 32.13
newent_flc8_135   3   0     ``u_tap.u_revision.g_bit[3].g_low.u_tie``    1326.72, 32.13
================= === ===== ============================================ ==================

10 Equivalence and views
========================

Sign-off's equiv and rtl pass on every level. The rtl check leaves 4
compare points of ``newent_flc`` (of 30,313: ``p1_col_low_q[10]``,
``p1_row_high_q[11]``, ``p1_row_low_q[10]`` and one more of the
accumulator), 4 of ``newent_flc8`` and 1 of the grade
(``p1_row_low_q[11]``) to 20,000 random cycles. The equivalence
checker's proof of each final netlist against the RTL in make signoff
(``make equiv-final``) covers them: every output and macro pin is
compared, 3,187 points on ``newent_flc`` and 3,809 on the eight-lane
levels, with the registers free, and the checker's certificate is
replayed. The spare cells stay in the netlist, since their outputs
reach no compare point. The proofs took 9.8, 10.5 and 12.4 s. ``make
equiv-final-faults`` plants a gate fault in the cone of
``p1_row_low_q[8]`` and of ``p1_col_low_q[8]`` and passes only when the
checker finds each.

``make views`` and ``make views-readback`` ran in the clean clone after
each sign-off: 865 port slacks in five views compared with none flagged
on each level, the GDS against the LEF, and the spare table read back
against the final layout (1,860 spare cells on ``newent_flc`` and 2,116
on each eight-lane level, none flagged), after the read-back had
flagged a table with one row moved by 1 um and one row missing.

11 Times
========

Wall-clock times of the clean runs on five cores each, three levels
side by side, are listed below. The eight-lane block's views were
written by the first run's views step, which went on after its killed
sign-off command, so the second found them up to date. CI (``.ci/run``, the three levels side by
side) took 14 min 19 s, run beside the sign-off runs.

================================== ============ ============ ===============
Step                               newent_flc   newent_flc8  newent_flc8_135
================================== ============ ============ ===============
make signoff (layout, own checks,  60 min 39 s  42 min, then 74 min 20 s
sign-off)                                       60 min 52 s
make views views-readback          45 s         8 s          38 s
================================== ============ ============ ===============
