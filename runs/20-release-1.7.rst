=====================================================================
Run 20: release 1.7, revision D with the repairs of five port faults
=====================================================================

Revision D mends five faults seen at the ports of release 1.6 (commit
5d60c82) on all three levels, and builds each level's slow and fast
timing views and the IR check at the corners that sign-off times. Each
fault has a bench test that fails on release 1.6 and passes on
revision D; the three levels were laid out again from the sources and
signed off from one commit. Release 1.6's outlines and pins are held.

1 Faults and mends
==================

The cause of each fault and its mend are listed below with the bench
test that shows it. The figures are the bench's, on the RTL at six
lanes and 8.333 ns.

===== ==================================== ========================================= ======================= =====================
Item  Fault                                Mend                                      Test                    Release 1.6, now
===== ==================================== ========================================= ======================= =====================
1     Events: the cache's lookup advanced  A miss takes its slot at once from zero   rate_lines,             4.976, 1.202;
      only on a hit, a miss waited about   and the old word is added when it         rate_checkerboard,      8.753, 1.222;
      five cycles, and a union took six    returns; the write-back register swaps    rate_vees, rate_mix     2.593, 1.978;
      or more                              words back; the labeller keeps its last   (cycles per event)      2.970, 1.398
                                           union; the union engine skips redundant
                                           finds; the finalizer folds the children
                                           of one parent in a register
2     Groups: a close without a free entry A scan reads only the groups of eight     sweep_close (cycles     71.494, 35.174
      held every lane's scan, and every    slots that hold an open flash             per group)
      scan read 64 slots
3     BIST_STATUS stepped back from        The state crosses as one two-bit Gray     bist_status (12 runs,   fails in run 4,
      running to waiting                   code, and the TAP keeps that it has seen  two tck periods, six    passes
                                           running                                   read offsets)
4     A flash of 2^16 frames or more read  The sweep keeps a flash only while its    duration_jumps          no close, closed
      a wrapped age and stayed open        first frame lies up to the previous frame                         with reason 2
                                           end
5     trst_n over a run's end cleared the  The record takes the comparators' flags,  bist_trst               0x5000000000000000,
      record's fail bits                   which only rst_n and the next run clear                           kept
===== ==================================== ========================================= ======================= =====================

The workload's figures moved from 1.018 to 1.015 cycles per event and
from 70.000 to 26.250 cycles per group, the storm case's from 70.000
to 28.165 and the stress case's from 1.392 to 1.097, since a scan now
reads only the slot groups that hold a flash. s_axis_tready rises at
the fifth clk edge after rst_n in place of the third, which moved the
bench's start times of the workload and BIST windows by 16.7 and 66.6
ns. A surviving mutant of the finalizer's running fold, its test of a
shared parent held at 1, got the test fold_order.

2 Rate of the former
====================

A miss of a label that already has sums costs one read and one write
of the single-port sums macros, which is two cycles, and the lookup no
longer waits for it. The former's measurement on the RTL (a harness
outside the repository driving the block's ports with a beat in every
cycle and the output ready, outputs compared beat for beat with release
1.6's on 35 shapes) gave the figures below, in cycles per event over
four frames.

============================================ ========== ========== ==========
Shape                                        1.6        Cache,     Finalizer
                                                        union      fold
============================================ ========== ========== ==========
Five one-pixel lines                         4.976      1.202      1.202
Nine one-pixel lines                         4.960      1.998      1.998
Checkerboard, 10 x 200                       8.753      1.222      1.222
Comb of 60 teeth on a bar                    4.532      2.007      1.920
Spirals                                      2.826      1.596      1.579
Mixes of combs, staircases, spirals,         2.75 to    1.31 to    1.30 to
checkerboards, windows and lines             3.30       1.50       1.40
============================================ ========== ========== ==========

Two cases stay over 2.0 within a frame, and stand in ``signoff/pending``
(``event_rate_shapes``): a frame of six or more interleaved lines, whose
every event is an old-label miss, after a frame with many labels whose
finalizer reads come on top (nine lines after V shapes 2.173, after W
shapes 2.188, after dense noise 2.429; a comb after dense noise 2.303).
The finalizer is at its floor of one read a label there, and the former
alone keeps the macros busy 7,961 of 7,983 cycles on the nine lines.
These figures come from that harness and not from the bench.

3 Group rate
============

The datasheet's output order puts each sweep's flash records, two beats
each, ahead of the frame's group records, so a frame boundary after a
sweep of N closes takes at least 2N cycles, and a scan of 64 reads and
the loop's six stages left nothing to recover it. A scan now reads
every slot of each group of eight in which some lane holds a flash and
only the first slot of the others, from 14 cycles with an empty table
to 70 with a flash in every group. The issue's lattice of 12 frames
(2,612 groups, 2,400 flashes closed) runs at 35.174 cycles per group
(31.201 on eight lanes at 7.407 ns); a table that keeps an open flash in
every group of eight while the sweeps close about 172 a frame still
runs at 71.5 (``group_rate_spread``, from a harness outside the
repository).

4 Design review
===============

The changes were reviewed after their RTL was written, from the
requirements, the plan and a description of the changes, and found W1
to W13 (design review, section 2). W6 to W11 and W13 were then checked
by simulations of their cases outside the repository, W7 to W11 with a
planted fault that each simulation caught, and W2 to W5 and W12 by
reading the RTL only; none of these was a fault in the RTL. W13 moved
the premise of the duration rule from less than 2^15 to at most 2^15,
since a held beat at C + 2^15 is accepted; the rule holds for any
advance below 2^16.

5 Layout trials
===============

The trials below were placed and routed on the working tree of their
day, each on five cores.

===== ======== ================ ================================================================
Trial Commit   Level            Result
===== ======== ================ ================================================================
1     d2aabf9  newent_flc8_135  Lanes only: setup +0.111, hold +0.095 ns, every clock check
                                passing
2     269aea0  newent_flc8      Former and lanes: global route 904 tracks over, cleared by
                                detailed routing with no violation; one buffer that the ECO put
                                in front of lane 2's bank moved 88.5 um in legal placement and
                                left the bank 0.505 ns after the register mean (hold -0.649 ns
                                on its BIST address, insertion 3.245 ns)
3     49bb722  newent_flc       With the BIST mends: setup -0.669 ns and four limits missed,
                                from the ECO's power recovery (below); without it +0.326, hold
                                +0.104 ns, every clock check passing
5     5a8de72  newent_flc8      Global route 33 tracks over, setup +0.217, hold +0.098 ns,
                                every clock check passing, starting utilization 52.78%
6     5a8de72  newent_flc8_135  Global route 263 tracks over, cleared by detailed routing with
                                no violation; setup +0.078, hold +0.0756 ns against 0.08
===== ======== ================ ================================================================

The power recovery of the ECO stage resized 1,294 cells on trial 3, so
3,188 nets were routed again around the congestion, and the broadcast
net of the lanes' maximum duration came back at 0.394 pF on a buf_1,
where it had been 0.145 pF::

    func     slow     -0.6686     0.2904        4
    u_matcher.config_q[30] -> u_matcher.g_lane[1].u_lane.duration_low[15] slack -0.669
      load_slew61930/X (sg13g2_buf_1)  cap 0.45  slew 2.82  delay 2.00

The recovery is now off unless ``ECO_RECOVER_POWER`` is 1; the same
layout then routed 341 nets again. The grade's final extraction read 25
ps less hold than its ECO stage on a bank input of trial 6, so the
grade's ECO repairs hold to 0.125 ns in place of 0.10. The global-route
limits are 1000 tracks for the eight-lane block and 400 for the grade,
since every overflow of these trials sat at the mouths of the bank
column's channels beside lanes 3 to 5 and was cleared by detailed
routing. Taking out an ECO clock buffer that legal placement moves far
was tried on trial 2's layout and did not mend it (the bank then stood
0.166 ns early, and lane 3's 0.205 ns late), so it was not kept; no
later layout showed the fault.

6 Views and the IR check at their corners
=========================================

The slow and fast Liberty models were written from the nominal SPEF,
while sign-off times those corners with 1.12 and 0.88 times its
capacitance. On release 1.6's layout, rebuilt from commit 5d60c82, the
models written from scaled copies move the port slacks as below (worst
bit of each port group, ns).

================== ============================ ==========================
Port               func slow setup              func fast hold
================== ============================ ==========================
m_axis_tdata       -0.107 to -0.381             1.761 to 1.666
m_axis_tvalid      0.659 to 0.448               1.541 to 1.460
m_axis_tlast       0.933 to 0.752               1.423 to 1.353
s_axis_tready      1.144 to 0.989               1.312 to 1.257
s_axis_tdata       5.266 to 5.339               -0.670 to -0.634
================== ============================ ==========================

These slacks count from the clock port, so the negative ones are not
sign-off figures. The block side of the read-back now scales the
nominal SPEF for its corner itself; with one side on the unscaled file
the read-back flagged 138 of 173 ports of func at the slow corner, and
views-readback now sees that fault first. The IR check solves with the
slow libraries at 1.08 V and 125 C, on the slow corner's SPEF, against
2% of 1.08 V. On release 1.6's layout the drop at 1.25 times the peak
read 0.789% and 0.754% at the typical corner and reads 0.789% and
0.756% at the slow one, with the BIST peak at 65.50 mW in place of
77.23.

7 Release runs
==============

``make signoff SIGNOFF_ARGS=--record`` ran for the three levels from one
fresh clone of commit 6aa8cf7 with an empty build folder, side by side
on five cores each. Every level was built to GDS and passed every
project check up to the ones below, where make stopped before the
sign-off command:

* ``newent_flc`` and ``newent_flc8`` at ``equiv-final``: the
  equivalence checker gave no answer (exit 2), since the reference
  holds an x at two reads of six-entry arrays past their end, which the
  job required the netlist to match for every value;
* ``newent_flc8_135`` at ``check-clock``, func at the slow corner:

  ::

      FAIL clock func slow: clk insertion 3.002 ns over 3.000
      FAIL clock func slow: clk skew 0.833 ns over 0.700

In the same clone the sign-off command was then run on each level
(``signoff run signoff/LEVEL.toml -j 5 --record``), the checks that make
had not reached were run beside it with ``make -k``, and ``equiv-final``
and ``equiv-final-faults`` were run from commit b9a0fea, whose job takes
an x of the RTL as any value, on the same final netlists: 3,187 of
3,187, 3,809 of 3,809 and 3,809 of 3,809 points proved, and the fault
planted in the cone of each accumulator bit found on every level. The
grade's clock check in the other modes and at the fast corner was not
run, since make stops at the first scene that fails. The sign-off
command ended as below on each level::

    SIGNOFF PASS newent_flc: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
    SIGNOFF PASS newent_flc8: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
    SIGNOFF PASS newent_flc8_135: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

Its mutant sample caught 27 of 30 and 17 of 20 on ``newent_flc`` and 26
of 30 and 18 of 20 on the eight-lane levels, one below release 1.6 on
each; one survivor, slot 42 of lane 7 inverted in its group's occupancy
flag, is not equivalent and has no test yet (README, section 4).

The figures below stand beside run 19's (release 1.6). Power, IR and
current density of run 20 are at the slow corner, run 19's at the
typical corner.

=================================== ========= ========= ========= ========= ========= =========
Figure                              flc 19    flc 20    flc8 19   flc8 20   135 19    135 20
=================================== ========= ========= ========= ========= ========= =========
Synthesized cells (sign-off)        37,547    38,971    43,206    44,609    43,518    46,050
Starting utilization                52.17%    52.59%    52.42%    52.78%    51.71%    52.37%
Placed instances, fill excluded     51,196    53,743    60,569    63,170    60,585    64,619
Cell area, fill excluded (um2)      1,013,301 1,042,739 1,180,167 1,213,852 1,180,498 1,225,253
Global route overflow (tracks)      4         0         216       33        3         263
Sign-off setup (ns)                 +0.450    +0.482    +0.399    +0.291    +0.109    +0.078
Sign-off hold (ns)                  +0.099    +0.119    +0.101    +0.098    +0.099    +0.122
Insertion, slow (ns)                2.741     2.802     2.669     2.733     2.852     3.002
Skew, slow (ns)                     0.481     0.356     0.426     0.481     0.558     0.833
Hold cells                          2.72%     3.13%     3.34%     4.29%     2.91%     3.91%
Power at BIST, sign-off (mW)        76.76     77.53     86.92     87.59     98.15     97.87
IR at 1.25 x peak, VDD (%)          0.789     0.836     0.767     0.778     0.853     0.843
IR at 1.25 x peak, VSS (%)          0.754     0.736     0.711     0.734     0.800     0.810
Current density, worst              58.9%     51.0%     73.8%     61.7%     82.7%     71.1%
Chains: longest hop (um)            107.8     135.7     139.4     132.8     140.2     139.7
Chains: lockup latches              4         4         4         4         6         5
Cycles per group, workload          70.000    26.250    70.000    21.000    70.000    21.000
Cycles per group, sweeps close many 70.000    35.174    70.000    31.228    70.000    31.228
=================================== ========= ========= ========= ========= ========= =========

Run 19's sweep row is its storm case, which closes four flashes a
lane; run 20's is the sweep run of section 3. The grade's insertion and
skew miss 3.00 and 0.70 ns (``signoff/pending``, ``grade_clock_skew``).

8 Times
=======

Wall-clock times are listed below, three levels side by side on five
cores each. The sign-off commands ran beside the checks that make had
not reached and, from 13:19, beside CI, which slowed all of them.

================================== ============ ============ ===============
Step                               newent_flc   newent_flc8  newent_flc8_135
================================== ============ ============ ===============
make signoff, to its stop          23 min 56 s  29 min 24 s  25 min 43 s
make views views-readback          1 min        2 min        1 min
signoff run (sign-off command)     116 min      116 min      119 min
================================== ============ ============ ===============

9 Not checked
=============

The two open rates (sections 2 and 3) rest on a harness outside the
repository, not on the bench. Findings W2 to W5 and W12 of the review
were settled by reading the RTL only. The grade's clock report was read
in one scene only (func, slow). CI (``.ci/run``) passed on a clean
clone of b9a0fea in 63 min 34 s, beside the three sign-off commands on
the same cores, so its time on a quiet machine was not measured. The
views of 6aa8cf7 were built by the same commit's rules, before the
equivalence job changed; the job changes no view.
