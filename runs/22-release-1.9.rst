==============================================================================================
Run 22: release 1.9, revision F with the event rate after many groups and sweeps of two frames
==============================================================================================

Revision F mends two rates seen at the ports of release 1.8 (commit
fdbf212): the event rate when a frame of many groups is followed by a
short frame and a long one, and the group rate on eight lanes when one
sweep closes the flashes of two frames while every group of eight slots
holds a flash. Each mend has a bench test that fails on release 1.8 and
passes on revision F. The final netlists are now proved in two steps,
so make signoff reaches every check. The three levels were laid out
again from one commit and signed off from one fresh clone, with
release 1.5's outlines and pins.

1 Faults and mends
==================

The cause of each fault and its mend are listed below with the bench
test that shows it, at six and eight lanes and at 8.333 ns, and at
7.407 ns for the grade; the figures are equal at all three.

===== ==================================== ========================================= ======================= =====================
Item  Fault                                Mend                                      Test                    Release 1.8, now
===== ==================================== ========================================= ======================= =====================
1     Events: the frame two after a frame  Every other frame in a half maps its      rate_after_groups,      2.060, 1.946;
      of many groups waited at its start   labels onto the words in the opposite     rate_half_choice        2.001, 1.851
      until the finalizer had walked that  order and takes a label once the walk     (cycles per event)
      frame, which the matcher paces, and  has passed its word; a walk that waits
      a short frame between could not      for the matcher is parked while the next
      make up the wait                     frame is folded; a frame may take the
                                           last frame's half
2     Groups, eight lanes: the closer      The queue holds 11 + (LANES - 6) group    sweep_two_frames        70.249, 69.728
      queued 2 + 60 / LANES group ends,    ends: 13 at eight lanes, 11 at six        (cycles per group)      (six lanes: 69.653,
      9 at eight lanes, so the scans                                                                         69.792)
      stopped while a sweep of 440 to 483
      flashes left
===== ==================================== ========================================= ======================= =====================

rate_after_groups sends U shapes, merged rows and a comb, three times
over (46,171 events, 357 groups), the input that showed the fault. rate_half_choice
sends lone groups above merged rows, merged rows above lone groups and
a comb, three times over, the case of review finding Y1 (section 3).
sweep_two_frames keeps a flash in every group of eight slots while each
A frame's sweep closes the flashes of the A and B frames before it, up
to 483 at eight lanes and 352 at six. The other rate and sweep figures
are unchanged, but sweep_close at six lanes (34.615 to 34.679).

2 Event rate after a frame of many groups
=========================================

On release 1.8 the finalizer held a frame's half of the label space
until its walk ended, and the walk stopped at each root while its
queue was full, which the matcher empties a group at a time (about 20
cycles a group here). A U frame's walk lasted about 2,600 cycles after
its end, the S frame after it took about 430, and the C frame, which
uses the U frame's half, waited the rest at its start. The sums port,
which the U and C frames keep busy on every event, was idle meanwhile,
so those cycles were lost: 95,112 cycles for 46,171 events against the
92,342 that two cycles an event allow.

Three mends were measured on rate_after_groups at eight lanes, each
judged by its rate and by the starting utilization after synthesis
(make floorplan), since the 120 MHz outlines are held and their cells
must stay within 52% plus one point.

================================================ ============== ================================
Mend                                             Cycles/event   Starting utilization (6, 8)
================================================ ============== ================================
Release 1.8                                      2.060          52.70%, 52.01%
Words in the opposite order, labels given as     2.007          52.81%, 52.18%
the walk passes them (chasing)
Chasing, result queue of 8 roots (from 2)        1.999          about 2 points more (estimate)
Chasing, result queue of 16 roots                1.988          about 5 points more (estimate)
Chasing, forced finalizer grant after 2, 4, 16   2.007 to 2.014 as chasing
or 32 refusals (from 8)
Chasing, a parked walk, the half chosen at the   1.946          52.85%, 53.00% (revision F, with
first label (revision F)                                        the queue of section 3)
================================================ ============== ================================

Chasing alone leaves the comb waiting for the U frame's walk, which
frees two words a group at the matcher's pace, and a deeper queue of
roots costs 147 flops an entry. With the walk parked, the finalizer
folds the short frame while the matcher still takes the U frame's
groups, the short frame's half is free but for its root, and the comb
takes that half: its waits fell from 1,141, 841 and 1,212 cycles
(chasing) to 118, 118 and 227 (commit 3f2992c). Other sizes and orders
of the three kinds (eight seeds of random sizes and seven of random
order, outside the repository, on 3f2992c) read 1.91 to 1.96. The
estimates of the deeper queues count 74 um2 a flop with its share of
the read multiplexer, as the closer's entries measure.

3 Review and the group-end queue
================================

The review of revision F (design review, Y1 to Y6) showed two faults by
simulation. Y1: a frame that follows a frame with its roots at the top
of its labels took that frame's half, since the other half held the
walk that the matcher paces, and waited for both walks (2.133 cycles
per event, the input of rate_half_choice); the last frame's half is now
taken for that reason only when it offers at least an eighth of the
other half's labels (1.851). Y2: a fold's write could land on a label
just after walk_free had counted it as passed; walk_free now holds one
more label while a fold is busy, and a checker bound into the finalizer
in make lane-check, which fails on the earlier RTL in bench runs random,
rate_mix and fold_order, passes on every run.

The closer's queue of group ends took the size that the outlines allow.
With 17 entries at eight lanes (2 + 120 / LANES), sweep_two_frames
reads 69.277, but the starting utilization reached 53.49% at
floorplan. 12, 13, 14 and 15 entries read 69.853, 69.728, 69.609 and
69.496, and 14 reached 53.00%. The fold hold of Y2 took the six-lane
block to 53.01%, so its queue went from 12 entries to 11, where
sweep_two_frames reads 69.792 and sweep_every_group 69.732, and the
queue is 11 + (LANES - 6) entries. Sweeps of more than about 210
flashes at six lanes and 350 at eight still hold the scans about two
cycles a flash, once (signoff/pending, group_rate_large_sweeps).

4 Equivalence of the final netlists
===================================

Against the RTL directly the equivalence checker gave no answer on
release 1.8's final netlists of all three levels (exit 2, no relation
between the registers). equiv-final now proves the synthesized netlist
against the RTL and the final netlist against the synthesized netlist,
and passes only if both pass: on release 1.8's netlists in about 20 s
a level, with both planted faults of equiv-final-faults ending as a
difference in each step. CI proves the placed netlist the same way.

5 Release runs
==============

``make -k signoff SIGNOFF_ARGS=--record`` ran for the three levels from
one fresh clone of commit c3b0b85 with an empty build folder, side by
side on four cores each, and ended with exit code 0 on every level in
82, 96 and 102 minutes: every level was built to GDS, every project
check passed, and the sign-off command ended SIGNOFF PASS on each, 29
checks::

    SIGNOFF PASS newent_flc: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
    SIGNOFF PASS newent_flc8: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
    SIGNOFF PASS newent_flc8_135: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

``make views views-readback`` then built and read back each level's
views: 865 port slacks in five views with none flagged above 50 ps, and
every spare cell of the spare tables. Short excerpts of the sign-off
reports are in ``signoff/reports/LEVEL-run22.txt``. CI (``.ci/run``)
passed on a clean clone of c3b0b85 with an empty HOME in 11 min 16 s on
an idle machine.

Two earlier clean runs were stopped. The first, of 51e205f, placed the
grade with no chain starting on a TAP flop, so the grade's bound from
the scan inputs to tck would have matched no path; a8f06ea takes it out.
The second, of faef6ed, stopped in newent_flc's ECO stage::

    ECO long net: net56279, 1.57 ns of slew at hold57313/X
    [ERROR RSZ-3006] insertBufferBeforeLoads: Failed to insert buffer before loads for net net56279: scan_enable_2_12_buffer is under dont_touch

c3b0b85 leaves loads that must not be touched on their driver; the
eight-lane levels' ECO stages of faef6ed had met no such load. The
review's fixes (Y1, Y2) and the six-lane queue of 11 entries came
between the two.

The figures below stand beside run 21's (release 1.8).

=================================== ========= ========= ========= ========= ========= =========
Figure                              flc 21    flc 22    flc8 21   flc8 22   135 21    135 22
=================================== ========= ========= ========= ========= ========= =========
Synthesized cells (sign-off)        39,284    40,008    44,590    46,058    45,810    47,419
Starting utilization                52.70%    52.85%    52.01%    53.00%    51.54%    52.48%
Placed instances, fill excluded     54,180    53,801    60,972    62,697    62,547    65,397
Cell area, fill excluded (um2)      1,046,132 1,041,927 1,155,366 1,197,715 1,173,436 1,224,114
Sign-off setup (ns)                 +0.320    +0.380    +0.368    +0.359    +0.057    +0.124
Sign-off hold (ns)                  +0.103    +0.100    +0.094    +0.102    +0.141    +0.143
Insertion, slow (ns)                2.644     2.789     2.807     2.681     2.904     2.730
Skew, slow (ns)                     0.436     0.495     0.319     0.305     0.518     0.550
Worst early macro (ns early)        n/a       n/a       n/a       n/a       0.348     0.335
Hold cells                          2.57%     2.11%     2.77%     2.52%     3.22%     3.02%
Power at BIST, sign-off (mW)        79.00     79.10     87.19     87.52     99.04     100.82
IR at 1.25 x peak, VDD (%)          0.822     0.850     0.801     0.789     0.859     0.870
IR at 1.25 x peak, VSS (%)          0.735     0.742     0.740     0.730     0.811     0.833
Current density, worst              52.8%     52.9%     61.9%     62.3%     71.2%     71.7%
Chains: longest hop (um)            132.5     109.7     103.3     146.9     140.4     146.7
Chains: lockup latches              5         6         4         5         4         5
Coverage, lines and branches (%)    99.47,    99.50,    99.47,    99.50,    99.57,    99.60,
                                    98.46     98.54     98.46     98.54     98.59     98.66
Mutants caught (all, control)       27, 18    27, 18    26, 18    26, 18    26, 18    26, 18
Cycles per event, after many groups 2.060     1.946     2.060     1.946     2.060     1.946
Cycles per group, two-frame sweeps  69.653    69.792    70.249    69.728    70.249    69.728
=================================== ========= ========= ========= ========= ========= =========

The grade's clock insertion is now within the release target of
2.90 ns (2.730 ns), and its worst early macro, label row B even, stands
0.335 ns before the register mean, still outside its window. The
eight-lane block's starting utilization is 52.997%, inside the
outline's tolerance by 0.003 points. Sign-off's rtl check leaves 4
compare points of newent_flc and 6 of the grade to random cycles, which
``make equiv-final`` proves through the synthesized netlists.

6 What failed or went unchecked
===============================

* The group rate on sweeps of more than about 210 flashes at six lanes
  or 350 at eight, and a sweep of the whole table, which was not
  measured (section 3).
* The choice of half at a frame's first label is a rule of thumb, and
  the other sizes and orders of section 2 were run outside the
  repository.
* After the release runs, the picture rules, run in the main checkout
  with the layout folder of the clean clone, redid the layout stages of
  newent_flc and newent_flc8 up to the final database, and of the grade
  up to detailed routing before they were stopped. The rebuilt final
  netlists equal the signed-off views' netlists byte for byte (the
  eight-lane GDS too), so the pictures show the signed-off layouts, but
  the first CI run, which ran beside them, was run again on an idle
  machine.
