=======================================================
Run 16: ECO 1, the minimum group size, on release 1.2
=======================================================

1 Change
========

Release 1.3 adds the minimum group size of the architecture, section
14, to both blocks as an ECO on the routed, filled databases of release
1.2. The RTL, bench, model, constraints and layout scripts of release
1.2 stay as they are, and ``make`` rebuilds release 1.2's databases
before the ECO runs on them. ``eco/eco1/`` holds the RTL patch, the test
patch (model, generator and bench), the ECO stage and its settings;
``make eco1-layout`` applies the patches to a copy under
``build/eco1/src``, synthesizes the patched RTL with the release's
synthesis script and runs the ECO on each block.

The RTL patch touches five files. The configuration type gains a 6-bit
minimum behind the configuration gate (``config_q[47:42]``). The
ingress answer record passes beat bits 15:10. A flop
``scan_eligible``, loaded with ``count >= minimum`` when a group's scan
starts, behind the scan parameters' gate, masks ``write_join``,
``write_open``, ``joined`` and ``opened``. The group record sets flag F
in bit 55 and keeps U clear when it is set. The IDCODE becomes
0x20F1C001. Synthesis of the patched RTL gave 8,757 flops (7 new) at
six lanes and 9,927 at eight.

2 Cone patch
============

``scripts/eco_cones.py`` compares the new synthesis with the netlist of
release 1.2's database. Both are simulated on 4,096 random patterns,
with every register, macro and gate output and every port as an input
named alike in both. A register, macro or gate input whose value
differs is a changed root. Roots whose patterns are near constant (18
at six lanes, 49 at eight) are decided by a SAT miter in ABC. Each
changed root's cone is copied from the new netlist down to the nets
whose function the database already has, directly or as a complement
behind a new inverter, and every such reused net is proved by a miter.
A reuse that the proof rejects is barred and the cones are built again,
which took four rounds on both blocks (6 and 14 wrong reuses in the
first round). The patched netlist is simulated again on fresh patterns
against the new synthesis at every root before the patch is written.
Reuse by simulation alone, without the proofs, left write_join[0]
wrong, which the final simulation caught.

The table below gives the patch of each block.

============================ ===================== =====================
Item                         newent_flc            newent_flc8
============================ ===================== =====================
Changed roots                40                    44
New flops                    7                     7
New gates                    103 (14 inverters)    244 (41 inverters)
Register pins rewired        26                    30
============================ ===================== =====================

The changed roots are the D pins of ``u_ingress.item[15:10]``,
``write_join``, ``write_open``, ``joined``, ``opened``, bits 55 and 56
of the closer's front and back words, ``u_tap.dr_q[29:28]``, and the
seven new flops. Without complement matching the eight-lane patch took
385 gates.

3 Layout stage
==============

``eco/eco1/eco.tcl`` runs in two sessions on a copy of release 1.2's
``final.odb``. The first takes every fill cell out (recorded by name and
place), applies the patch, and sweeps the gates that the rewired pins
left without a load. Every start cell is locked while the new cells are
legalized; no start cell moved on either block. The new flops take the
clock net that synthesis gives them (review F1): the six minimum bits
the configuration gate, ``scan_eligible`` the scan parameters' gate.
Attached to the nearest existing copy of their gate, they would have
moved its sinks by 149 ps and 60 ps by the placement estimate, so each
group gets a copy of its own (review F3). The copy stands by the driver
of an ungated tree net of the same quadrant with room for a load, chosen
among 24 nets for the smallest estimated shift, and a clock buffer by
the flops carries the gated clock to them. Scan enables come from the
nearest scan-enable leaf with room. ``scripts/scan_eco.py`` then stitches
each new flop into its cheapest hop and moves border flops along paths
of neighbouring chains until the 16 chains are within one flop (review
F2). The touched nets lose their wires and are routed incrementally; a
tapped tree net keeps its wires.

The second session reads OpenRCX's extraction of the routed ECO,
scaled by corner, in all eight scenes. ``repair_design`` and
``repair_timing`` run with every start cell marked don't-touch, so
repair adds buffers and delay cells and resizes none of the start. The
start's fill goes back by name and place wherever no new cell stands,
and the gaps are filled anew.

The table below counts the cells by stage. Fill is left out of the
added cells.

================================= ===================== =====================
Item                              newent_flc            newent_flc8
================================= ===================== =====================
Gates and flops of the patch      110                   251
Gate copies, clock buffers        2, 2                  2, 2
Cells added by repair             15                    93
Cells added in all                129                   348
Cells removed                     79                    151
  of which delay cells of a hop   1                     3
Start cells resized or moved      0                     0
Fill cells displaced, added       203, 248              406, 420
Nets with changed wiring, new     548, 129              1,284, 348
Router violations, antenna nets   0, 0                  0, 0
================================= ===================== =====================

The cells removed at six lanes are 1 a21o, 8 a21oi, 14 a22oi, 2 and2,
2 buf_1, 5 inv_1, 4 nand2, 3 nand2b, 6 nand3, 2 nand4, 8 nor2, 6 nor3,
5 nor4, 9 o21ai and 3 or2, with the delay cell in front of a moved scan
flop. Repair added 5 buf_1, 7 buf_2, 1 buf_4 and 2 buf_8 at six lanes,
and 29 buf_1, 22 buf_2, 17 buf_4, 6 buf_8 and 19 inverters at eight,
mostly on the new flops' outputs and on reused nets that the new
cones loaded past the fanout limit of 8. The changed nets have wires on
Metal2 to Metal5 (Metal1 only for pin vias), on both blocks.

4 Chains
========

At six lanes the seven new flops entered chains 1 and 2, whose excess
went to the two short chains 14 and 15 through 24 moves along two paths
of neighbouring chains; at eight lanes 16 moves were needed. The table
below gives the chains after the ECO.

============================== ===================== =====================
Item                           newent_flc            newent_flc8
============================== ===================== =====================
Flops per chain                547 to 548            620 to 621
Moves of border flops          24                    16
Longest hop of the layout      127.7 um              146.8 um
Longest hop made by an edit    66.5 um               42.2 um
Scan wire added                108.2 um              50.2 um
Lockup latches                 5 (as release 1.2)    5 (as release 1.2)
Scan shift, final netlist      16 of 16 chains       16 of 16 chains
============================== ===================== =====================

5 Clock
=======

The clock check reads every mode and corner of the ECO's routed layout.
The table below gives the slow corner, functional mode, against release
1.2.

============================== ===================== =====================
Item                           newent_flc            newent_flc8
============================== ===================== =====================
Insertion, release 1.2         2.343 to 2.641 ns     2.134 to 2.497 ns
Insertion, ECO                 2.344 to 2.680 ns     2.138 to 2.507 ns
Skew, ECO (slow, fast)         0.336, 0.136 ns       0.369, 0.186 ns
Macro pins from register mean  -0.138 to +0.037 ns   -0.106 to +0.044 ns
Existing sinks compared        8,783                 9,957
Sinks over 20 ps               41                    24
Largest shift                  29.0 ps               38.4 ps
Median shift                   +0.2 ps               +0.0 ps
============================== ===================== =====================

The per-sink target is missed. The placement estimate gave 3 to 5 ps
for each gate copy's pin on its tree net, but the sinks that move are
those of untouched clock nets beside the edit. The router moves and
reroutes its neighbours, and the extraction showed 5 to 11 fF more on
such nets (a scan-parameter leaf at six lanes went from 78 to 84 fF,
and the gated net of a configuration copy from 117 to 128 fF). Three
attempts were read at routing:

===================================================== ============ ============
Attempt                                               Worst shift  Sinks over
===================================================== ============ ============
Copy placed by its flops or half way to the tree net  46.7 ps      12
Copy by the tree net's driver with a buffer by the    29.0 ps      41
flops, the tapped net's wires kept
The same, with every untouched clock net held as a    40.2 ps      284
special net while routing (median +4.4 ps)
===================================================== ============ ============

The second is kept and the target stays open
(``target:eco1_clock_shift``). Holding the clock nets stopped the
router from moving them but let it route beside them, and also shut in
three new cells' pins until the clock wires over new cells were set
free. The check runs in every ECO sign-off and fails there.

6 Masked ends
=============

Release 1.2's slack at the ends that the ECO masks was read first
(review F6), then the ECO's. The table below gives the worst of each
group at the slow corner, functional mode, from OpenRCX's extraction.

================ ================= ============ ================= ============
Ends             newent_flc 1.2    ECO          newent_flc8 1.2   ECO
================ ================= ============ ================= ============
write_join       1.691             0.993        0.766             1.214
write_open       2.881             1.473        1.324             2.657
joined           3.876             3.751        2.830             3.188
opened           5.017             3.567        1.378             2.989
================ ================= ============ ================= ============

The mask is an AND term on the early side of the enables, so every end
keeps about 1 ns or more. At six lanes the new cones are slower than
the old (the copied gates are of drive 1 and stand near their flops);
at eight lanes the new cones replace slower ones.

7 Sign-off
==========

The four configurations were signed off from one fresh clone of commit
83527f7 with an empty build folder, the six-lane pair and the eight-lane
pair side by side: ``make signoff`` then ``make eco1-signoff``, each with
``SIGNOFF_ARGS=--record``. All four end SIGNOFF PASS; excerpts are in
``signoff/reports/*-run16.txt``. The ECO runs' own checks all pass but
``eco1-clock-shift`` (section 5), which fails in both as a listed miss.

The frozen check of each ECO compares ports, pins, pin order, outline,
placement and clock tree with release 1.2's final layout. Its figures
are listed below; its cell counts take in the gate copies and buffers
and leave out fill.

============================ ===================== =====================
Figure of the frozen check   newent_flc            newent_flc8
============================ ===================== =====================
cells_added                  129                   348
cells_removed                79                    151
cells_resized, cells_moved   0, 0                  0, 0
nets_rerouted                744                   1,764
============================ ===================== =====================

Setup and hold of the six-lane ECO against release 1.2, by mode and
corner, are listed below (``scripts/slack_table.py`` on the two runs'
reports).

======== ================ ========== ========== ========== ==========
Mode     Corner           Setup      Setup      Hold       Hold
                          before     after      before     after
======== ================ ========== ========== ========== ==========
bist     fast_1p32V_m40C      +3.029     +3.032     +0.115     +0.114
bist     slow_1p08V_125C      +0.265     +0.254     +0.366     +0.281
bist     typ_1p20V_25C        +2.304     +2.306     +0.205     +0.171
capture  fast_1p32V_m40C     +13.833    +13.833     +0.115     +0.114
capture  slow_1p08V_125C     +12.452    +12.452     +0.366     +0.281
capture  typ_1p20V_25C       +13.338    +13.338     +0.205     +0.171
func     fast_1p32V_m40C      +3.029     +3.032     +0.115     +0.114
func     slow_1p08V_125C      +0.265     +0.254     +0.366     +0.281
func     typ_1p20V_25C        +2.304     +2.306     +0.205     +0.171
shift    fast_1p32V_m40C     +13.833    +13.833     +0.115     +0.114
shift    slow_1p08V_125C     +12.452    +12.452     +0.366     +0.281
shift    typ_1p20V_25C       +13.338    +13.338     +0.205     +0.171
======== ================ ========== ========== ========== ==========

The same for the eight-lane block is listed below.

======== ================ ========== ========== ========== ==========
Mode     Corner           Setup      Setup      Hold       Hold
                          before     after      before     after
======== ================ ========== ========== ========== ==========
bist     fast_1p32V_m40C      +3.074     +3.078     +0.113     +0.113
bist     slow_1p08V_125C      +0.299     +0.236     +0.360     +0.331
bist     typ_1p20V_25C        +2.370     +2.375     +0.211     +0.197
capture  fast_1p32V_m40C     +13.576    +13.574     +0.113     +0.113
capture  slow_1p08V_125C     +11.861    +11.856     +0.360     +0.331
capture  typ_1p20V_25C       +12.960    +12.957     +0.211     +0.197
func     fast_1p32V_m40C      +3.074     +3.078     +0.113     +0.113
func     slow_1p08V_125C      +0.299     +0.236     +0.360     +0.331
func     typ_1p20V_25C        +2.370     +2.375     +0.211     +0.197
shift    fast_1p32V_m40C     +13.576    +13.574     +0.113     +0.113
shift    slow_1p08V_125C     +11.861    +11.856     +0.360     +0.331
shift    typ_1p20V_25C       +12.960    +12.957     +0.211     +0.197
======== ================ ========== ========== ========== ==========

The worst setup path at six lanes is release 1.2's own
(``scan_frame[0]`` to lane 5's ``stage_free``), 11 ps shorter in slack
from the clock shifts of section 5. At eight lanes it is a lane 4 read
path (bank ``dout[34]`` to ``stage_candidate``), outside the changed
cones, 63 ps below release 1.2's worst; its cells kept their places and
sizes, so the loss comes from the rerouted neighbours and clock of
section 5. The worst hold at six lanes, +0.114 ns at the fast corner,
is a new scan hop (lane 1's ``bist_q[1]`` to ``config_q[44]``); at
eight lanes it stays on release 1.2's path into the parent table.

``make eco1-views`` then built the hand-off views of both ECO databases
in the same clone (GDS, LEF, Liberty of func at three corners and shift
at two, SPEF, SDC of each mode, netlist, STIL and chain table). Both
read back with 865 port slacks in five views and none flagged, the
abstract and GDS checks pass, and each LEF is a drop-in for release
1.2's (outline, 177 pins and 187 pin shapes equal). Power at the BIST peak is 77.63 mW at six lanes
(77.61 in release 1.2) and 85.48 mW at eight (85.46), and the sign-off
drop is 0.646% VDD and 0.598% VSS at six lanes, as in release 1.2, and
0.633% and 0.572% at eight. Coverage and mutants of the patched RTL
equal release 1.2's on both blocks: 99.64% of lines and 98.43% of
branches, 28 of 30 and 18 of 20 mutants caught, and the survivors are
those of release 1.2 (README, section 4). None of the drawn mutants
falls in the patched lines. Faults of the filter itself were tried on
scratch copies when the test patch was written, not in this run:
eligibility loaded through the configuration gate lets frame 10's
one-event group of min_change join a flash, and a variant of it that
uses the new minimum drops a group that should pass; the bench fails
on both at both lane counts.

8 Wall-clock times
==================

The runs' wall-clock times are listed below, each pair of the same
block in sequence and the two blocks side by side on 15 cores, eight
layout threads each.

============================================ ============== ==============
Step                                         newent_flc     newent_flc8
============================================ ============== ==============
``make signoff`` from an empty build folder  42 min 19 s    52 min 4 s
``make eco1-signoff`` after it               40 min 19 s    42 min 52 s
ECO cone patch (in eco1-signoff)             0.5 min        1.1 min
ECO route stage, repair stage                0.4, 0.5 min   1.1, 0.9 min
``make eco1-views``                          0.6 min        0.9 min
============================================ ============== ==============
