==============================================================================================
Run 23: release 1.9.1, the group rate over whole periods, and revision G tried and taken back
==============================================================================================

The bench now measures the group rate over whole periods of its input,
which showed that its earlier window left one sweep's drain out and
that the sweep runs of many flashes, release 1.9's two-frame sweeps
included, do not hold 70 cycles per group. Those runs stand as listed
misses. Revision G mended one cause of lost rate, a lane's waiting flag
left set after the reads that follow a scan, and its layouts needed
three new clock steps; the last clean run of those layouts still missed
the grade's final timing and its early macro window, so the RTL and the
flow were taken back to release 1.9's (commit 0fb7f2b). Release 1.9's
layouts and sign-off stand, and the sign-off command was run again on
them with the new testbench.

1 The lane's waiting flag
=========================

A flash that a sweep closes while both close entries of its lane are
full stays in its bank word, the lane sets its waiting flag, and the
four reads after the scan take such flashes from the marker. The flag
was loaded at the scan's end, in the cycle of the first of those reads,
so it stayed set after they had taken the last waiting flash. The
closer saw a flash due, the next frame's sweep could not start, and a
scan ran only to take waiting flashes, about 70 cycles, and found none.
That costs a frame whose sweep is its last scan, a frame of one group
or none, whenever some lane had three or more flashes to close. The
mend of revision G (commit eca4644, taken back by 0fb7f2b) judged the
flag again in the cycle of the last of those reads: it cleared when
they took every flash left and no flash of the scan was left four or
more slots above the marker, and the matcher started no scan for
waiting flashes until then.

================ ========================================== ================= =================
Test             Input                                      Release 1.9       Revision G
================ ========================================== ================= =================
sweep_one_group  Frames of one lone group, each sweep       73.571 (eight),   70.167, 70.209
                 closing 2 x LANES + 1 flashes, timeout 10  74.487 (six)
================ ========================================== ================= =================

The rest of the frame's cost was about three cycles, from the last read
to the flag, so the test still failed its limit of 70. Every bench run
then in the repository passed with the lane and finalizer checkers
bound, at both lane counts and at 7.407 ns, and a copy of the RTL that
never set the new flag failed sweep_every_group on an output beat. A
review of the change, made after it was written, found no case in which
the flag clears while a flash is still in a bank, two cases
that no bench run reaches (a first deferral in a scan's last three
reads, which keeps the flag at a cost of two cycles, and a restart
during the reads after a scan), and a rise of sweep_every_group from
69.960 to 69.994 at eight lanes that comes from the measure's start,
not from a lost cycle. A simulation outside the repository that tracked
every flash left in a bank agreed over about 140 runs, some with close
entries refused at random. The mend and its review are kept here for
the next revision; the RTL of this release is release 1.9's.

2 The group rate over whole periods
===================================

The sweep tests measured from the first group record after the mark to
the last. The first of those leaves only once its frame's sweep records
have drained, and the run ends before the next drain, so one period's
drain was left out of every figure. The tests now measure from the
first group record of one pass to that of a later pass, with every group
of those passes counted, and print the old window as a figure of its
own. Release 1.9's claim that sweep_two_frames holds the rate rested on
the old window. The figures below are those of release 1.9's RTL, equal
at 8.333 and 7.407 ns.

================== ================================ ============== ============== ==============
Test               Sweeps (six lanes, eight)        Window         Whole periods  Limit 70
================== ================================ ============== ============== ==============
sweep_every_group  One frame's flashes, up to 180   69.732, 69.766 69.963, 69.960 met
sweep_two_frames   Two frames', up to 350 and 462   70.002, 69.911 70.632, 70.471 listed miss
sweep_whole_table  The whole table, 376 and 504     70.112, 70.075 70.721, 70.621 listed miss
sweep_one_group    13 and 17 ahead of lone groups   74.498, 73.578 74.487, 73.571 listed miss
sweep_into_lone    350 and 480 ahead of a lone      71.807, 71.841 71.805, 71.840 listed miss
                   group
================== ================================ ============== ============== ==============

A scan takes 70 cycles when every group of eight slots holds an open
flash, so the rate has no margin there, and every cycle that the scans
wait for the closer shows in it. In a frame of many groups the closer
queues 11 (six lanes) or 13 (eight) group records while the sweep's
records leave, which covers sweeps of about 200 and 300 flashes
(measured outside the repository with the two-frame pattern on release
1.9's RTL: 70.000 up to 200 and 300 flashes, 70.153 at 250 and 70.067 at
350). A frame of few groups
holds the next frame's sweep until its records have left. The four
failing tests left the sign-off bench for ``verif/bench_misses.txt``,
which ``make bench-misses`` runs on every level, in ``make signoff``
and in CI, and which passes only while each run fails on its rate check
alone with every output beat matched and its item stands in
signoff/pending (group_rate_large_sweeps).

3 Clock tree and ECO
====================

The first layouts of eca4644 (the waiting flag alone), from one fresh
clone, failed the clock check on two levels and left the grade's early
macros further out:

========================= ========================================== ================================
Level                     Miss                                       Cause
========================= ========================================== ================================
newent_flc                Lane 2's bank 0.284 ns after the register  A buf_2 leaf of its own, 0.13 ns
                          mean, over 0.15                            late at the tree stage, and no
                                                                     step moved a late macro
newent_flc8               Insertion 3.002 ns, over 3.0               A gate copy drove three
                                                                     registers beyond the clock slew,
                                                                     and the ECO put a buf_8 before
                                                                     each, 0.36 ns on the gate
========================= ========================================== ================================

Three changes followed, each tried on the routed database of one level
before the next clean run. The tree stage moves a macro that is late by the
macro window or more to the tree net of its quadrant nearest the
register mean (fb1a34d; the bank then read 0.029 ns late at the tree
stage and at most 0.110 ns late routed). The ECO gives a clock gate that
drives registers alone one buffer beside it where one of them is beyond
the slew (1b69226; insertion 2.933 ns, still over the release's 2.90).
The ECO then speeds up the latest core register's path, one buffer size
at a time, while that brings the register earlier (f2a6857; 2.863 ns,
13 buffers), before the macros are steered (96743d2, since on the
six-lane block a bank on such a path came out 0.238 ns early). Moving a
late gate one tree level up was tried on the eight-lane block and left
2.940 ns; it was not kept.

The last clean run, of 96743d2 from one fresh clone, met the clock
check on all three levels, but the grade's final timing failed on one
net, lane 7's match_first[2], at 0.31 pF against its driver's 0.30 at
the slow corner, and three of its seven early macros stood outside
their window (release 1.9: one).

============================= ============== ============== ============== ==============
Figure (slow corner)          flc run 22     flc 96743d2    flc8 run 22    flc8 96743d2
============================= ============== ============== ============== ==============
Clock insertion (ns)          2.789          2.398          2.681          2.863
Clock skew (ns)               0.495          0.334          0.305          0.429
Macro pins from the mean (ns) -0.095, +0.059 -0.086, +0.048 -0.084, +0.026 -0.104, +0.048
Final setup, hold (ns)        +0.379, +0.100 +0.492, +0.098 +0.358, +0.102 +0.296, +0.101
============================= ============== ============== ============== ==============

On the grade the figures were 2.592 ns of insertion and 0.517 ns of
skew (run 22: 2.730 and 0.550), setup +0.052 ns and hold +0.136 ns, one
net over its capacitance limit, and early macros from 0.196 to 0.355 ns
before the register mean (run 22: 0.235 to 0.335). Another layout of
all three levels, with the net repaired, could not be closed and
signed off in the time left, so revision G and the three clock steps
were taken back together (0fb7f2b); the steps only mend figures of
revision G's layouts, and release 1.9's layouts do not need them.

4 Sign-off of release 1.9.1
===========================

The clone of run 22 (a fresh clone of c3b0b85 with its build folder)
was moved to commit 0fb7f2b, whose RTL, constraints and layout scripts
equal c3b0b85's, and ``make -k signoff SIGNOFF_ARGS=--record`` ran for
the three levels side by side. It redid the stages whose inputs had
changed, the testbench and its listed misses among them, and the
sign-off command::

    SIGNOFF PASS newent_flc: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
    SIGNOFF PASS newent_flc8: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
    SIGNOFF PASS newent_flc8_135: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

Every level ended with exit code 0, in 90, 105 and 115 minutes, with
every project check passing; the four listed misses were judged misses
on each level (``make bench-misses``). Sign-off's slack, +0.380 and
+0.100 ns, +0.359 and +0.102 ns, +0.124 and +0.143 ns, equals run 22's.

``make views views-readback`` then read back 865 port slacks in five
views on each level with none flagged, and every spare cell. CI (``.ci/run``) passed on a clean clone of de2080e, which adds
documents to 0fb7f2b, with an empty HOME in 17 min 41 s, beside the
grade's sign-off command for its first 8 minutes, so its time on a
quiet machine was not measured. Short excerpts of the sign-off
reports are in ``signoff/reports/LEVEL-run23.txt``.

5 What failed or went unchecked
===============================

* The group rate is not held on four sweep runs (section 2), which
  stand as listed misses; sweep_every_group keeps 0.04 cycles per group
  of margin over whole periods.
* Revision G was taken back: its lane change passed the bench and its
  review, but its last layouts missed the grade's final timing on one
  net and left three early macros outside their window (section 3).
* The ECO steps of section 3 were each tried on one level's routed
  database; the tree stage's move of a late macro was tried on the
  six-lane block only.
* The run of section 4 reused the build folder of run 22, so its layout
  stages were not redone from an empty folder for this commit; their
  inputs equal those of c3b0b85, whose clean runs built them (run 22).
* CI's time on a quiet machine was not measured for this commit: its
  run overlapped the grade's sign-off command.
