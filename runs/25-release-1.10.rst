====================================================================
Run 25: release 1.10, the older sweep, and revision G laid out again
====================================================================

Revision G at fb7a8ef still lost the group rate after a frame of few
groups whose sweep closed more flashes than its scans could send, since
the next frame's sweep waited for those records. A frame's sweep now
starts while the records of the sweep before it still leave. A review
of that change found two faults, which were mended with bench runs that
fail before the mend. The two 120 MHz blocks were laid out from one
clone and signed off; the grade's clock tree missed its insertion limit
again and its layout was stopped.

1 The older sweep
=================

At fb7a8ef a sweep started only with the closer's ends drained, or with
one end held and no flash record due. After a frame of one group whose
sweep closed more flashes than its scan could send, the next frame's
first scan waited for those records: with 18 closes at six lanes the
third close of each lane stays in its bank, the reads after the lone
scan take it, and the next scan started 13 to 15 cycles late. With an
open flash in every group of eight slots a scan takes 70 cycles, so
every such wait is lost from the rate.

Commit d410298 lets a sweep start whenever no other sweep is older.
The closer counts the ends held at that moment as older, and while they
last each lane finds the older sweep's flashes still in its bank by
that sweep's own frame and bounds. It takes them as before and parks
the new sweep's closes in their words: no candidates, their slots free
but not yet taken, so a group that wants such a slot runs its scan
again. The new frame's ends wait behind the parked closes, and once
the older ends have left the parked closes count as flashes left in
the bank. A sweep waits only while another is older.

The first form registered the older sweep's frame and bounds in every
lane and grew the six-lane netlist by 35,900 um2, which took the start
utilization of the 400-row outline to 53.50%, over the aim of 52% within
one point; the outline already stands at the die ceiling. Commit
3e3224a forms the bounds once in the matcher, where they stay constant
while the sweep is older, and sends the marker back to slot 0 in place
of keeping the lowest parked slot. The units then grow by 18,900 um2
(a lane by 1,990 um2, the matcher by 4,730 um2), and the start
utilizations are 52.80%, 52.68% and 52.56%.

A review of the change, made from its RTL and the datasheet after it
was written, found two faults, each shown on a copy of the bench and
mended by commit 4f086d6:

* A sweep that takes the last free end holds its scan on a full close
  entry. When the older ends all left during that scan, a lane whose
  closes had been parked showed the closer slot 0 with nothing ready,
  while a lane whose closes came after that moment pushed two and held
  the scan on the third. The output stopped. A sweep now starts with
  ends held only while it does not take the last free end.
* An answer taken with the closer drained is an end of its own. A sweep
  that started while it was held judged the frame's flashes against
  bounds formed from the new configuration, and their records left
  ahead of the answer, some with the new close reason. The first sweep
  after an answer now waits until the closer has drained.

2 Tests
=======

sweep_one_group, which failed at fb7a8ef, passes and is back in the
sign-off bench. A seeded stress run, sweep_overlap, sends about 600
frames of bursts in which a sweep closes tens to a few hundred flashes
and the next frames, of one to four groups, close their own while the
older records still leave, with new flashes in the slots just freed,
both close reasons and the output held back on some bursts. It checks
the records and their order against the model. A probe of the lanes
on its runs counted, at six and eight lanes, about 160 older sweeps a
run, 11,500 to 19,100 parked closes, 1,300 to 2,100 groups that had to
wait for a parked slot, and 36 to 55 closes parked in the cycles after
the older sweep had left. sweep_after_answer and sweep_hold_crossing,
from the review's copies, drive the two faults from the ports and fail
on 7c08981.

=============== =================================================== ============== ==============
Test            Input                                               fb7a8ef        4f086d6
=============== =================================================== ============== ==============
sweep_one_group Lone groups, each sweep closing 2 x LANES + 1       70.209 (six),  70.000, 70.000
                flashes, an open flash in every group of eight      70.167 (eight)
                slots
sweep_into_lone A lone frame whose sweep closes 350 or 480          71.805, 71.840 70.955, 70.833
                flashes (listed miss)
=============== =================================================== ============== ==============

On a copy of the bench the number of flashes that each even frame of
sweep_one_group opens was taken from 2 x LANES + 1 to 3 x LANES, the
range of the input that showed the fault at fb7a8ef: every count reads
70.000 at six and eight lanes. A copy of sweep_into_lone run over eight
and sixteen periods reads 70.409 and 70.191 at six lanes, and 70.357
and 70.167 at eight. The excess over 70 cycles stays at 1,074 and 1,262
cycles whatever the length, so the scans keep 70 cycles per group and
the figure counts the wait of the last measured group record behind
the lone frame's flash records, which the measure's start, at an
output drained at the mark, does not have. With a copy whose first
frame of each period opens no flash, the lone frame's sweep closes 248
flashes and the frame after it holds only the eight joined groups: the
older sweep is still leaving when the next sweep is due, and the rate
falls to 71.162 and 70.866 over four periods, 70.821 and 70.524 over
eight, about 154 and 73 cycles a period lost (fb7a8ef: 71.733 at six
lanes). That case stays open.

3 Layouts
=========

The three levels were laid out from one fresh clone of 831699b with an
empty build folder, ``make -k signoff SIGNOFF_ARGS=--record`` on each,
side by side on five cores each. The outlines of 202e6ed held the new
netlists at a start utilization of 52.84%, 52.70% and 52.54%. Three
earlier starts were stopped: the first two carried the faults of
section 1, and in the third, of 58077ab, the eight-lane stitch stopped
on the core reset's synchronizer. That synchronizer belongs to no
unit, and the placement script's test of a candidate flop against an
empty unit prefix never matched, so its stages were never moved beside
a flop of their clock net. They stood 282 um from the nearest such flop
among flops behind the gates of another quadrant and formed a part of
their own in chain 0, with no flop of their branch to stand behind.
58077ab had named another cause in its message; 831699b takes every
flop on the stage's clock net as a candidate when the unit is none, and
a trial placement of the eight-lane block with it stitched 16 chains of
705 to 706 flops with 10 lockup latches and a longest hop of 107.3 um.

The grade's quadrant trees came out as listed below after the balance
step, at the global route's estimate, against the limit of 3.0 ns at
the slow corner.

========== ====== =================
Quadrant   Sinks  Arrival (ns)
========== ====== =================
South-west 3,227  2.952 to 3.333
South-east 3,569  2.929 to 3.649
North-west 1,714  2.912 to 3.352
North-east 2,817  3.012 to 3.972
========== ====== =================

Before the balance step the north-east tree alone spread from 2.600 to
3.577 ns. Its root stood at x = 2130 um, the buffer below it at 1966
um, and that buffer's net ran 691 um east again to the bank column,
where lane 4's write registers at the east edge took their clock at
3.972 ns through 11 levels. The late-branch step moved 125 branches
onto buffers of their own, and the balance step then delayed the other
quadrants to the north-east's latest. The layout was stopped after the
tree; run 24's grade of e9cb58c had read 3.021 ns routed, with its
south-east tree's root 380 um east of its branch end. No mend was tried
in this run. Its placement had also read a worst setup slack of -3.10
ns with ideal clocks, on the lanes' compare stages (a frame bound of
lane 5 to its parked flag, and the hold path from one lane's close flag
to another lane's stage), whose wires of 0.2 to 0.3 pF placement had
not yet repaired; the first form of the older sweep (d410298) had read
-0.21 ns there, on an output port's path. Whether the older sweep's
compare closes at 135 MHz is therefore not known.

The eight-lane block's final timing check then found one pin beyond its
limit in the slow scenes: the repair buffer load_slew84831 drove 0.30
pF against its limit of 0.30 pF, slack -0.00, after the ECO had
repaired two other pins beyond their limits. The ECO's own timing,
before its routing and extraction, had that load at the limit. Commit
23644d8 lets the ECO's design-rule repair on ``newent_flc8`` work to
95% of each load limit. The clone was moved to it, and ``make -k
signoff`` redid the eight-lane ECO stage and everything after it: 16
pins changed by the design-rule repair, setup +0.298 ns and no limit
missed. For ``newent_flc`` the ECO script of 23644d8 was run again on
its routed database outside the build and wrote an ECO DEF equal to the
one signed off, byte for byte, so its layout of 831699b is the one that
23644d8 builds.

4 Figures
=========

The figures of the release before (release 1.9, run 22) and of this run
are listed below for the two 120 MHz blocks.

============================== ======================= ======================= ======================= =======================
Figure                         newent_flc run 22       newent_flc run 25       newent_flc8 run 22      newent_flc8 run 25
============================== ======================= ======================= ======================= =======================
Die (um)                       2251.20 x 1500.66       2302.08 x 1534.68       2387.04 x 1591.38       2443.68 x 1629.18
Starting utilization           52.85%                  52.84%                  53.00%                  52.70%
Cells synthesized              40,008                  43,017                  46,058                  49,554
Placed cells, fill excluded    53,801                  58,850                  62,697                  68,485
Cell area, fill excluded       1,041,927 um2           1,147,737 um2           1,197,715 um2           1,316,719 um2
Sign-off setup, hold (ns)      +0.380, +0.100          +0.353, +0.103          +0.359, +0.102          +0.299, +0.103
Clock insertion, skew (ns)     2.789, 0.495            2.484, 0.236            2.681, 0.305            2.762, 0.386
Hold cells                     2.11%                   2.47%                   2.52%                   3.92%
IR at 1.25 x peak, VDD, VSS    0.850%, 0.742%          0.762%, 0.752%          0.789%, 0.730%          0.791%, 0.723%
Power, BIST (sign-off)         79.10 mW                80.32 mW                87.52 mW                90.30 mW
Chains: flops, hop, latches    572, 109.7 um, 6        628 to 629, 77.6 um, 6  648, 146.9 um, 5        705 to 706, 107.3 um, 10
Coverage, lines and branches   99.50%, 98.54%          99.51%, 98.58%          99.50%, 98.54%          99.51%, 98.58%
Mutants caught                 27 of 30, 18 of 20      27 of 30, 18 of 20      26 of 30, 18 of 20      26 of 30, 18 of 20
============================== ======================= ======================= ======================= =======================

5 Sign-off
==========

The sign-off command's verdicts are kept in
``signoff/reports/newent_flc-run25.txt`` and
``signoff/reports/newent_flc8-run25.txt``; their last lines read:

.. code-block:: text

   SIGNOFF PASS newent_flc: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS newent_flc8: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The rtl check left 2 of 32,998 compare points of ``newent_flc`` and
1 of 37,220 of ``newent_flc8`` to 20,000 random cycles, all in the
accumulator's ``p1_*`` registers. Sign-off's mutants left the same
kinds of survivor as in run 22 on ``newent_flc``: the scan-output gate
and the TAP reset multiplexer in scan mode, the finalizer's
``parent_1`` and the union engine's ``root_valid_q`` without their
reset, and the divider's start. ``make views`` and ``make
views-readback`` read back 865 port slacks of each block in five views
with none flagged, and 1,988 and 2,228 spare cells against the
final layouts with none flagged.

6 Not done
==========

The grade was not laid out to the end and not signed off (section 3).
Its views, scan shift, BIST map and power of revision G do not exist.
No layout of the grade was tried with a mend of its north-east tree.
The case of a sweep whose records outlast two frames' scans stays open
(section 2). CI ran on a clean clone of the documents' commit, as the
README gives.
