==================================================
Run 15: release 1.2, the eight-lane block beside
==================================================

1 Derivative
============

Release 1.2 adds ``newent_flc8``, the planned configuration of eight
lanes, 512 open flashes and 15 macros, built from the same RTL, bench
and flow as ``newent_flc``. Defining ``NEWENT_FLC8`` names the top
``newent_flc8`` and sets ``LANES`` to 8; the six-lane netlist is
byte-identical to release 1.1's. The plan of the derivative was read by
two reviews before its layout (D1 to D5 and E1 to E5 in the review
table). This record gives the layout trials, the clock tree work that
both blocks share, and the clean sign-off of both blocks at one commit.

2 Outline from synthesis
========================

The eight-lane synthesis gave 44,127 cells and 9,920 flops in
805,331 um2, with 15 macros in 973,837 um2, against 38,579 cells and
8,750 flops at six lanes. The floorplan script took every flop at its
scan size (949,595 um2) and sized the core to 52% at 1.5:1: core
2366.88 x 1568.70 um, die 2387.04 x 1591.38 um (3,798,686 um2, under
the eight-lane ceiling of 4,000,000 um2), starting utilization 51.80%.

3 Floorplan trials
==================

Each idea was judged at placement (the flow's congestion probe) or at
global route with the eight-lane placement, eight threads, and none was
routed before its global route came under the flow's limit. The table
below lists the trials in order.

==== ============================================ ============ ============ ======================================
Id   Floorplan                                    Probe over   Global route Result
==== ============================================ ============ ============ ======================================
T1   Four stacked pairs, as the plan had them     4,881        3,993        Overflow at the west mouth of the
                                                                            lanes 4 and 5 channel (x 1550 to 1800,
                                                                            y 900 to 1150 um), horizontal
T2   T1, each pair's lane logic fenced into its   n/r          7,860        Worse at every mouth
     channel with a 150 um strip west of it
T3   T1, fences holding only cells that touch     n/r          n/r          Scan stitch stopped on a lone
     no other lane's logic                                                  synchronizer; the stitch was mended
T4   Lanes 6 and 7 apart north of the sums,       2,323        n/r          Vertical overflow in the 180 um street
     180 um west of the column                                              between the pair and the column
T5   T4 with a 260 um street                      211          n/r          Setup -0.78 ns at placement: the
                                                                            parent table's pins faced bank 7's back
                                                                            15 um away
T6   T5 with 100 um kept under the parent table   59           17 and 25    Routed with no violation (17, under a
     (sums 27 um lower)                                                     tree code in progress); 25 with the
                                                                            committed tree code
T7   T6 with the label rows and the pair's west   n/r          280          Reverted
     end on the router's grid
T8   T6 with lanes 6 and 7 fenced into their      7,167        6,426        Reverted: the fenced lanes crowded the
     channel                                                                pair's east mouth
T9   T6 with Metal2 held back by 0.3, not 0.45    59           7            Kept: routed with no violation
==== ============================================ ============ ============ ======================================

T1 shows why four stacked pairs fail. The mouth of the lanes 4 and 5
channel, about 30 gcells of 27 horizontal tracks, was crossed by 1,183
nets: 441 to the logic west of the column and 742 to the other channels
and the corridor, which can only go round the west ends of the banks,
since the banks close Metal1 to Metal4. Six-lane run 14 had 1,137 such
nets through a 374 um channel and overflowed by 12. Fences (T2, T3, T8)
made it worse, because the oldest-match and close selects compare every
lane with every other, so any cell held in a lane's channel drew wires
from all the others. The channels need height, and four pairs leave
about 225 um where about 370 are needed, so lanes 6 and 7 stand apart
with a channel of their own (T9), and the column keeps the three pairs
and channels (317, 420 and 311 um) of the six-lane block. The placed
density map of T9 (``doc/newent_flc8_placement.png``) shows lanes 6 and
7 in and around their own channel and the selects, closer and egress
west of the column, as at six lanes.

4 Read buses and the select
===========================

Each bank's data pins span its 784 um edge, so the read bus of a lane
runs from its first and last bit to the select's registers over very
different lengths. The table below gives the Manhattan distance from
A_DOUT[0] and A_DOUT[63] of each bank to the centre of the select's 240
registers at (1539, 649) um, on the final layout
(``scripts/read_buses.py``). Run 14's longest, lane 5's bit 63 at six
lanes, was 1,559 um.

==== ======== ================ ============ =============
Lane Orient   Place (um)       DOUT[0] (um) DOUT[63] (um)
==== ======== ================ ============ =============
0    MX       1590.4, 15.6     631          1,394
1    R0       1590.4, 388.0    323          1,086
2    MX       1590.4, 584.4    62           825
3    R0       1590.4, 1057.6   471          1,234
4    MX       1590.4, 1146.0   624          1,387
5    R0       1590.4, 1511.2   925          1,688
6    MX       545.9, 930.0     1,328        565
7    R0       545.9, 1194.4    1,528        765
==== ======== ================ ============ =============

The select's worst paths were read on the final layout of
``newent_flc8`` with sign-off's extracted slow-corner parasitics, in
func, without sign-off's 5% derate (an ad hoc ``report_checks`` in
OpenROAD). The worst path into the select's own registers runs from
lane 1's ``match_slot`` through the oldest-match comparison to
``u_matcher.write_join[6]`` with +0.766 ns. The read registers' worst
paths end inside the lanes, at the window test: lane 4's
``stage_candidate`` with +0.346 ns, lane 1's ``stage_free`` with +0.414
ns and lane 7's (apart) ``stage_candidate`` with +0.544 ns. Sign-off's
worst setup slack of the block is given in section 7.

5 Clock tree
============

Run 14 read 2.152 to 2.830 ns at the slow corner (skew 0.678 ns), and
its skew had moved between 0.39 and 0.76 ns with changes ahead of the
tree. The per-sink arrivals of run 14 at the tree stage, before and
after routing showed four causes.

* The quadrant trees were levelled by their means, with at most three
  trunk buffers. The north-west tree is shallow (6 levels against 8 to
  10, 0.87 ns below its root against 1.28 to 1.38), and stayed 0.205 ns
  early; routing put it 0.09 ns further behind, since the placement
  estimate prices the long wires of the deep trees low.
* Only Metal5 passes over a bank, so a tree net with pins on both sides
  of a bank routes round its end. 11 to 21 such nets were found in each
  layout; one, estimated at 0.11 pF, extracted at 0.33 pF and made bank
  3's clock pins 0.33 ns late, run 14's latest sinks.
* The ECO clock trim judged a buffer it had put in front of a gate
  buffer by the next buffer's input, which always looks early, and so
  put buffers in chains (120 buffer-to-buffer nets behind gates in run
  14); the finalizer's parent flops moved from 2.307 to 2.743 ns.
* Gate copies whose flops straddle a bank were upsized for their far
  flops and left the near ones early (run 14's earliest, 2.152 ns).

The fix (commit 40b83e1, ``flow/clock_balance.tcl``) takes each sink's
arrival as the mean of the placement and global-route estimates, which
together fitted the routed arrivals within -0.09 to +0.14 ns where each
alone erred by up to 0.3 ns. It moves loads off tree nets that cross a
bank, levels the quadrant trees into a common window under the arrival
that 95% of the registers reach, with a delay chain at each root chosen
link by link, lifts branches that stay early, and holds the macro pins
near the register mean. The ECO stage judges a buffer by the registers
below it. The clock check now also fails a macro clock pin more than
0.15 ns from the register mean, as the datasheet's memory section
plans (E4); run 14 fails it, with bank 3 at +0.325 ns.

The table below gives the routed figures at the slow corner in func on
two six-lane layouts that differ ahead of the tree (the second placed
at a target density of 0.47 in place of 0.45, in a scratch copy), and on
the eight-lane layout. The four modes give the same figures.

==================== ============= ================= ================= =================
Figure               Run 14        Run 15 newent_flc Second layout     Run 15
                     newent_flc                      newent_flc        newent_flc8
==================== ============= ================= ================= =================
Insertion, slow      2.152 to      2.343 to 2.641 ns 2.224 to 2.695 ns 2.134 to 2.497 ns
                     2.830 ns
Skew, slow           0.678 ns      0.297 ns          0.471 ns          0.363 ns
Skew, fast           0.315 ns      0.138 ns          n/r               0.184 ns
Macro pins from the  -0.117 to     -0.137 to +0.034  -0.220 to -0.039  -0.107 to +0.056
register mean, slow  +0.326 ns     ns                ns                ns
Setup, hold (flow)   +0.282,       +0.264, +0.115 ns +0.229, +0.110 ns +0.288, +0.113 ns
                     +0.101 ns
==================== ============= ================= ================= =================

Both release layouts meet the release's 2.90 ns and 0.60 ns in every
mode and corner, and the second six-lane layout meets them too (0.471
ns, 2.695 ns), so the skew margin no longer moves past the target with
a change ahead of the tree. The second layout's macro pins, though, came
out of routing 0.15 to 0.22 ns before the register mean, and its clock
check fails the 0.15 ns macro limit at the slow corner. The branches
that the step lifts after the macro pins are balanced raise the register
mean past them there; this stays open (``signoff/pending``).

The first version of the step moved ``u_matcher.config_q[34]`` onto its
gate's own output 259 um away, and sign-off's clock check read 239 ps of
slew there at the typical corner against 150 (the first clean run of
commit 40b83e1). A gate now takes a moved flop only within the span of
a copy's group (commit 1abe2f1), which left the eight-lane layout byte
for byte as it was.

6 Testbench
===========

The bench, the power, reset and scan benches take the top and the lane
count from the define ``NEWENT_FLC8``, since the sign-off bench may not
override a parameter. The fail-bit map covers every built lane (bits
7 + l), ``u_macro`` expects all bits (0x1FFF at six lanes, 0x7FFF at
eight), the capacity cases reach 64 flashes a lane, and the power bench
has every macro. No check was removed or loosened; the BIST sweep now
also checks that every built macro was named, and the bench fails when
the lane count does not fit the 15 fail bits. Each new check was seen to
fail once: a partial sweep at eight lanes, ``g_lane[6]`` named at six
lanes, and each block on the other's ``full`` case. The model writes the
eight-lane cases to ``tests/cases/lanes8``, and the six-lane cases are
byte-identical to the locked ones. Only ``full`` and ``ties`` differ
between the sets, since identifiers fill from the lowest free number;
D2's claim that every identifier differs holds only for the lane and
slot that carry one.

The top's cell name was first taken from a macro, and sign-off's mutant
build, which leaves out the design's own top file only where it finds
the top's name in it, then compiled the original top ahead of the
mutated copy, so no mutant was switched on (0 of 30 caught). The top
now names ``newent_flc8`` and ``newent_flc`` literally under the define,
and both blocks catch 28 of 30 and 18 of 20, with release 1.1's four
survivors.

The table below gives the bench figures of both blocks (sign-off bench,
coverage and mutants, in the clean runs).

============================== ================== ==================
Figure                         newent_flc         newent_flc8
============================== ================== ==================
Bench runs                     16 of 16           16 of 16
Cycles per event, per group    1.018, 70.000      1.018, 70.000
Storm, cycles per group        70.000             70.000
Line and branch coverage       99.64%, 98.43%     99.64%, 98.43%
Mutants caught                 28 of 30, 18 of 20 28 of 30, 18 of 20
make reset-check, lane-check   pass, 12 runs      pass, 12 runs
============================== ================== ==================

7 Clean sign-off
================

Both blocks were signed off from one fresh clone of commit 1abe2f1
with an empty build folder, ``make signoff SIGNOFF_ARGS=--record`` and
``make signoff BLOCK=newent_flc8 SIGNOFF_ARGS=--record`` side by side,
eight threads for every layout stage and seven cores for each sign-off
run. Each final DEF equals the one of the trial of the same code byte for byte.
The runs ended::

    SIGNOFF PASS newent_flc: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
    SIGNOFF PASS newent_flc8: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The lock check is not applicable in a clone kept outside the working
folder; ``signoff lock`` in the working folder passes (38 locked files
equal). Every project check of make signoff passed in both. The recorded
figures are in runs/signoff.csv, and excerpts of the reports in
signoff/reports/newent_flc-run15.txt and newent_flc8-run15.txt. A first
pair of clean runs at commit 40b83e1 failed sign-off's clock slew on
the six-lane block (section 5); its eight-lane run passed every check
that it reached before it was stopped.

8 Both blocks
=============

The table below compares the two blocks of run 15 with run 14. Power
and IR come from the project's IR check at the typical corner, clock
figures from its clock check, slack from sign-off.

==================================== ================= ================= =================
Figure                               Run 14            Run 15            Run 15
                                     newent_flc        newent_flc        newent_flc8
==================================== ================= ================= =================
Synthesized cells, flops             38,579, 8,750     38,579, 8,750     44,127, 9,920
Die                                  2251.20 x 1500.66 2251.20 x 1500.66 2387.04 x 1591.38
                                     um                um                um
Placed instances, fill excluded      51,681            50,995            58,713
Cell area, fill excluded             986,328 um2       977,653 um2       1,118,904 um2
Logic                                27,450, 253,528   27,439, 253,504   31,225, 291,683
Flops                                8,750, 555,827    8,750, 555,814    9,920, 630,212
Clock gates                          896, 27,637       896, 27,637       1,084, 33,436
Clock-tree buffers                   2,006, 31,875     1,980, 31,237     2,098, 32,264
Scan enable buffers                  1,379, 13,775     1,379, 13,775     1,573, 15,767
Hold cells                           2,285, 34,998     1,942, 29,531     2,384, 36,284
Repair buffers                       7,447, 56,735     7,144, 54,218     8,766, 65,894
Tie cells                            1,294, 9,391      1,294, 9,391      1,487, 10,792
Port buffers, latches, diodes        165, 5, 4         165, 5, 1         165, 5, 6
Clock power, BIST window             16.55 mW          16.84 mW          18.37 mW
Clock power, event window            16.98 mW          17.30 mW          18.84 mW
Clock power, group window            16.53 mW          16.91 mW          18.43 mW
Total power, BIST window (peak)      77.95 mW          78.10 mW          85.98 mW
Total power, event window            60.57 mW          60.87 mW          70.11 mW
Total power, group window            65.96 mW          66.31 mW          79.74 mW
Insertion, slow, every mode          2.152 to 2.830 ns 2.343 to 2.641 ns 2.134 to 2.497 ns
Skew, slow, every mode               0.678 ns          0.297 ns          0.363 ns
Insertion, fast, every mode          0.886 to 1.201 ns 0.964 to 1.102 ns 0.881 to 1.066 ns
Skew, fast, every mode               0.315 ns          0.138 ns          0.184 ns
Macro pins from the register mean    -0.117 to +0.326  -0.137 to +0.034  -0.107 to +0.056
                                     ns                ns                ns
Hold-cell share                      3.68%             3.11%             3.44%
IR at 1.25 x peak, VDD and VSS       0.809%, 0.750%    0.815%, 0.754%    0.798%, 0.721%
Chains, longest hop, lockup latches  546 to 547,       546 to 547,       620, 146.8 um, 5
                                     127.2 um, 5       127.9 um, 5
Wall-clock time of make signoff      35 min 51 s       40 min 0 s                      44 min 50 s
==================================== ================= ================= =================

Sign-off's worst slack in ns in each mode and corner is listed below
beside the flow's own final timing.

========= ======= ========== ========== ========== ========== ========== ========== ========== ==========
Mode      Corner  Setup 6    Setup 6    Setup 8    Setup 8    Hold 6     Hold 6     Hold 8     Hold 8
                  sign-off   flow       sign-off   flow       sign-off   flow       sign-off   flow
========= ======= ========== ========== ========== ========== ========== ========== ========== ==========
func      slow    +0.265     +0.264     +0.299     +0.287     +0.366     +0.366     +0.360     +0.360
func      fast    +3.029     +3.029     +3.074     +3.075     +0.115     +0.115     +0.113     +0.113
bist      slow    +0.265     +0.264     +0.299     +0.287     +0.366     +0.366     +0.360     +0.360
bist      fast    +3.029     +3.029     +3.074     +3.075     +0.115     +0.115     +0.113     +0.113
shift     slow    +12.452    +12.452    +11.861    +11.860    +0.366     +0.366     +0.360     +0.360
shift     fast    +13.833    +13.834    +13.576    +13.578    +0.115     +0.115     +0.113     +0.113
capture   slow    +12.452    +12.452    +11.861    +11.860    +0.366     +0.366     +0.360     +0.360
capture   fast    +13.833    +13.834    +13.576    +13.578    +0.115     +0.115     +0.113     +0.113
========= ======= ========== ========== ========== ========== ========== ========== ========== ==========

The flow's timing and sign-off's agree within 12 ps in every mode and
corner of both blocks.

9 Views
=======

``make views views-readback BLOCK=newent_flc8`` and ``make views
views-readback`` ran in the same clone after the sign-off runs, in
1 min 41 s and 1 min 27 s on one core. Both abstracts pass the
project's abstract check (outline, 175 signal pins on their edges, six
taps per rail on TopMetal1) and match their GDS in every pin shape and
label::

    check_abstract: newent_flc8, 2387.04 by 1591.38 um
    compare_gds_lef: Metal2      42 LEF pin shapes,  42 GDS pin shapes,  42 equal,  42 labelled
    compare_gds_lef: Metal3     133 LEF pin shapes, 133 GDS pin shapes, 133 equal, 133 labelled
    compare_gds_lef: TopMetal1   12 LEF pin shapes,  12 GDS pin shapes,  12 equal,  12 labelled

``make lef-dropin`` against release 1.1's abstract found the six-lane
outline and all 177 pins with their 187 shapes equal::

    PASS lef_dropin: outline 2251.2 BY 1500.66, 177 pins and 187 pin shapes equal

The read-back compared 865 port slacks in five views of each block and
flagged 8 above 50 ps in ``newent_flc8``: ``rst_n`` and ``trst_n`` in
func at three corners and ``rst_n`` in shift at two, by 0.33 to 1.96
ns. ``newent_flc`` flags the same pins and, in func, ``scan_in[0]``, 11
in all, as in release 1.1. Each is a path that the model cannot express
(``set_max_delay -ignore_clock_latency``, or a chain that begins at a
TAP flop clocked by ``tck``), and the integration notes send the chip
to the SDC for them. ``make views-readback`` ends with an error for
these flags, as it did in release 1.1.

10 Not met or not checked
=========================

* The second six-lane layout fails the clock check's 0.15 ns macro
  limit at the slow corner (section 5); only its clock and timing were
  run, not sign-off.
* Release 1.1's clock power and placed-instance targets stay open for
  ``newent_flc`` (signoff/pending).
* The select's paths of section 4 were read without sign-off's 5%
  derate; sign-off's own worst slack includes it.
* ``make views-readback`` stops on its flags in both blocks (section 9).
* The stricter antenna deck of the closing notes was not run; sign-off's
  antenna and DRC checks passed.
* The lane-write checker of ``make lane-check`` binds to every lane by
  its module and passed all twelve runs at eight lanes; it was seen to
  fail on a bad input at six lanes only.
* Current density is not judged, and the IR drop is solved for each
  block alone.
