==========================================================
Run 17: release 1.4, revision B rebuilt from its sources
==========================================================

1 Merge
=======

Revision B holds ECO 1 in its sources. ``rtl/`` and ``model/`` are
release 1.2's files with the ECO's RTL and test patches applied, and
every file is byte-identical to the patched sources of run 16
(``build/eco1/src`` of its clean clone of 83527f7): the SHA-256 of the
sorted list of the 23 RTL files' digests is 68c3ae39...52346 for both.
The bench is release 1.3's patched bench with its case folders back at
``tests/cases`` and ``tests/cases/lanes8``, and the diff against run 16's
patched bench is that one line:

.. code-block:: text

   151c151
   <   string case_dir = LANES == 6 ? "tests/cases/eco1" : $sformatf("tests/cases/eco1/lanes%0d", LANES);
   ---
   >   string case_dir = LANES == 6 ? "tests/cases" : $sformatf("tests/cases/lanes%0d", LANES);

``tests/cases`` takes release 1.3's case set: the renewed ``errors`` and
``random_1`` and the filter cases (``min_off``, ``min_edge``,
``min_change``, ``min_inside``, ``min_full``, ``storm_min0`` and
``storm_min2``) at six and at eight lanes, moved unchanged from
``tests/cases/eco1``. ``make cases`` now writes the set into
``tests/cases`` from the model and fails on a changed or a new file; it
finds no difference. ``signoff lock`` passes. ``eco/eco1``,
``signoff/newent_flc_eco1.toml``, ``signoff/newent_flc8_eco1.toml``,
their limits files, the ECO's Make rules and CI steps and the five
scripts that served only the ECO (cone patch, scan rebalance, clock
shift, exception list, route comparison) left the head (commit 74e15e2).
Release 1.3 and its ECO build from 83527f7.

2 Rebuild
=========

Both blocks were built from revision B with release 1.3's flow. Each
change that the flow needed is listed below with the report that
called for it and the figures that it moved. Trials were judged at
global route or on the routed layout with the flow's final timing and
clock check, on eight threads, before any clean run.

==== ======= ============================================ =================== ================================== ==========
Id   Block   Flow                                         Global route        Routed                             Result
==== ======= ============================================ =================== ================================== ==========
B1   both    Release 1.3's flow                           6: 20 tracks over   not run                            Stopped
                                                          (16 allowed); 8:
                                                          die 2392.80 x
                                                          1595.16 um, 52 (24)
B2   8       Outline held at release 1.2's 415 rows       55 tracks, 24 of    not run                            Kept
                                                          them at the label
                                                          row's east end
B3   6       Metal2 adjustment 0.3, as at eight lanes     3 tracks            +0.259, +0.128 ns; skew 0.539 ns   Kept
B4   both    Lower label row's pin edge on a gcell line   6: 1; 8: 51         6: skew 0.629 ns (over 0.60)       Reverted
B5   8       Lower label row a gcell below the apart      10 tracks           +0.255, +0.123 ns; macro pins      Kept
             pair's upper bank                                                -0.186 to -0.029 ns (over 0.15)
B6   8       Macros balanced again after the tree lifts   16 tracks           +0.326, +0.108 ns, 4 limits        Reverted
             its early branches                                               missed
B7   both    ECO stage buffers macro clock pins over      as B3, B5           6: +0.262, +0.104 ns, -0.097 to    Kept
             0.1 ns early                                                     +0.093; 8: +0.289, +0.103 ns,
                                                                              -0.096 to +0.015 ns
B8   6       Gate copies' flop groups kept off macros     not read            +0.321, +0.101 ns; insertion       Reverted
                                                                              2.924 ns (over 2.90)
B9   6       ECO stage: a register over the slew limit    as B3               +0.261, +0.104 ns; one net at      Reverted
             gets a gate copy of its own                                      0.30 of 0.30 pF
B10  6       Tree: a register that no copy of its gate    as B3               +0.156, +0.097 ns; skew 0.401 ns   Kept
             reaches gets a copy of its own
B11  both    Pins placed from release 1.3's abstract      6: not read; 8: 69  6: +0.238, +0.098 ns; skew 0.376   Reverted
                                                          tracks              ns; LEF drop-in passes; sign-off
                                                                              clock slew 201.56 ps on one flop
B12  8       B11 with the label row as sized (no B5)      46 tracks           not run                            Reverted
B13  8       B11 with Metal3 held back by 0.25            36 tracks           not run                            Reverted
==== ======= ============================================ =================== ================================== ==========

Slack is the flow's final timing (setup, hold) in ns at the worst
scene; skew and macro pins come from the project's clock check at the
slow corner.

Outline (B2). Sized from the netlist, the eight-lane floorplan took one
row more than release 1.2's (cells 950,410 um2 with scan against
949,595), a die of 2392.80 x 1595.16 um and 3,816,897 um2, over the
ceiling of 3,800,000. ``core_rows`` now holds the outlines at 391 and
415 rows, so both dies are release 1.3's (3,378,286 and 3,798,686 um2)
and only the starting utilization follows the netlist (51.64% and
51.83%).

Six-lane congestion (B3). With Metal2 held back by 0.45, revision B's
six-lane global route overflowed by 20 tracks on 43 gcell edges, all
along the banks' west ends at their pin edges (the congestion report's
hot spots at x 1,310 to 1,454 um, y 360 to 403, 612 to 626, 986 to 1,000
and 1,130 to 1,137 um), where release 1.2's had 7. Hold repair at
global route took it from 12 to 79 tracks over the adjusted capacity.
Metal2 at 0.3, which the eight-lane block has used since run 15 (trial
T9), left 3 tracks and routed with no violation.

Label row and apart bank (B4, B5). Of the eight-lane block's 55 tracks
over capacity, 24 lay in the 47 um gap between the lower label row's
east end (x 498.68 um) and the apart pair's upper bank (x 545.92 um),
and 7 more in the 15 um gap between the two label macros, on the gcell
rows at y 1,188 and 1,195 um. The label row's pin edge stood at
1,202.25 um and the bank's at 1,194.40 um, so the two macros overlapped
in height by 7.9 um and every vertical wire between the label channel
and the lanes 6 and 7 channel passed that gap (release 1.2's overlap
was 5.6 um, with 3 tracks over in all). Aligning the row's pin edge to
a gcell line (B4) did not help (51). With the row's pin edge a gcell
below the bank's (1,181.60 um, the label channel 207.1 um high in place
of 185.5) the overflow fell to 10 and the corridor cleared.

Macro clock pins (B5 to B7). The eight-lane layout of B5 met timing
but its macros came 0.15 to 0.19 ns before the register mean after
routing (register mean 2.623 ns, macro mean 2.496 ns), as on run 15's
second six-lane layout. The tree balances the macros and then lifts
100 early branches with 156 buffers, which raises the register mean
past them. Balancing the macros again after the lift (B6) put one more
buffer on most macros in the tree's estimate, but its routed layout
missed three load and slew limits at the slow corner and one at the
fast. The ECO stage, on the extracted wires, now puts up to three
buffers in front of macro clock pins more than 0.1 ns before the
register mean (B7): 9 at eight lanes and 2 at six.

Clock slew (B8 to B10). The first clean runs of B7 (commit cadeb91,
after a fix of the IR check, section 6) signed off the eight-lane block
and failed the six-lane one in sign-off's clock check alone:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 462 ps (at most 150),
        u_matcher.g_lane[5].u_lane.g_entry[0].word[56]$_DFF_P_/CLK; 1 of 8761 pins over

Its gate copy stood below bank 3 at (2025.6, 979.0) um with one flop
beside it and the other 185 um north, above bank 4, so the clock wire
went round the banks' west ends. The gate split had grouped the two
flops, since their span (194 um) is under gate_span, and the tree's
balancing had found no other copy of the gate to take the far flop. A
group that keeps off macros at placement (B8) fixed the flop but moved
the quadrant trees, and insertion rose to 2.924 ns. A copy made in the
ECO stage (B9) fixed it too, but the reroute around it left a long net
beside it at its capacitance limit. B10 gives such a register, in the
tree's balancing, a copy of its gate beside it, clocked from the
nearest tree net of its quadrant that no macro separates from it (here
``clknet_2_2_0_clock_ne_1``, +0.124 ns). Sign-off's slack, clocks and
electrical groups on that layout read setup +0.156 ns, hold +0.097 ns
and 26 of 26 clock items passing. The eight-lane block needs no copy,
and its layout is that of B7.

3 Figures
=========

The figures of both blocks in run 17 are listed below beside run 15
(release 1.2) and run 16 (release 1.3, the ECO). Cell counts and areas
come from ``make cell-classes`` on each final layout, fill left out;
power from the IR check at the typical corner; clock figures from the
project's clock check over every mode; slack from sign-off. Run 16's
gate copies and cone logic of the ECO are counted with logic.

================================== ============ ============ ============ ============ ============ ============
Figure                             6, run 15    6, run 16    6, run 17    8, run 15    8, run 16    8, run 17
================================== ============ ============ ============ ============ ============ ============
Synthesized cells                  38,579       38,254       38,254       44,127       44,121       44,121
Placed instances                   50,995       51,045       50,926       58,713       58,910       59,050
Cell area (um2)                    977,653      978,551      982,846      1,118,904    1,121,254    1,134,646
Logic                              27,439       27,467       27,352       31,225       31,338       31,161
Flops                              8,750        8,757        8,757        9,920        9,927        9,927
Clock gates                        896          898          906          1,084        1,086        1,121
Clock-tree buffers                 1,980        1,980        1,862        2,098        2,098        2,351
Scan enable buffers                1,379        1,379        1,381        1,573        1,573        1,579
Hold cells                         1,942        1,941        1,853        2,384        2,375        2,847
Repair buffers                     7,144        7,157        7,346        8,766        8,849        8,403
Tie cells                          1,294        1,295        1,293        1,487        1,488        1,489
Wire length (mm)                   4,480        4,500        4,606        5,383        5,456        5,661
Clock power, BIST (mW)             16.84        16.86        16.12        18.37        18.39        20.56
Clock power, events (mW)           17.30        17.32        16.58        18.84        18.87        21.03
Clock power, groups (mW)           16.91        16.92        16.15        18.43        18.45        20.62
Power, BIST, the peak (mW)         78.10        78.11        77.41        85.98        86.00        88.25
Power, events (mW)                 60.87        60.88        60.41        70.11        70.14        72.39
Power, groups (mW)                 66.31        66.33        65.57        79.74        79.78        81.86
Insertion, slow (ns)               2.343-2.641  2.344-2.680  2.181-2.581  2.134-2.497  2.138-2.507  2.351-2.828
Skew, slow (ns)                    0.297        0.336        0.401        0.363        0.369        0.477
Insertion, fast (ns)               0.964-1.102  0.965-1.102  0.921-1.093  0.881-1.066  0.883-1.069  0.978-1.189
Macro pins from mean, slow (ns)    -0.137,      -0.138,      -0.097,      -0.107,      -0.106,      -0.096,
                                   +0.034       +0.037       +0.077       +0.056       +0.044       +0.015
Hold-cell share                    3.11%        3.11%        2.99%        3.44%        3.42%        3.99%
IR at 1.25 x peak, VDD, VSS        0.815,       0.815,       0.798,       0.798,       0.798,       0.801,
                                   0.754%       0.754%       0.746%       0.721%       0.721%       0.740%
Chains (flops), longest hop (um)   546-547,     547-548,     547-548,     620,         620-621,     620-621,
                                   127.9        127.7        118.8        146.8        146.8        145.7
Lockup latches                     5            5            4            5            5            4
Sign-off setup (ns)                +0.265       +0.254       +0.156       +0.299       +0.236       +0.290
Sign-off hold (ns)                 +0.115       +0.114       +0.097       +0.113       +0.113       +0.103
================================== ============ ============ ============ ============ ============ ============

The six-lane block has 118 clock-tree buffers fewer than run 15 and
draws 0.7 mW less clock power, still over release 1.1's targets of
15.2, 16.5 and 15.2 mW (``signoff/pending``). The eight-lane tree has
253 buffers more, with 2.2 mW more clock power, and 463 hold cells
more; these figures have no target. Both blocks have four lockup
latches where runs 15 and 16 had five, and the scan check finds a
latch at every crossing of the new chains.

4 Sign-off
==========

Both blocks were signed off from one fresh clone of commit 5ef8bb0 with
an empty build folder, side by side on 15 cores, with ``make signoff
SIGNOFF_ARGS=--record``: both end SIGNOFF PASS with 29 checks passed (lock, frozen, rebuilt, levels and record not applicable), and every project check of ``make signoff`` passes. Excerpts are in
``signoff/reports/newent_flc-run17.txt`` and
``newent_flc8-run17.txt``, and ``runs/signoff.csv`` holds the renewed
rows. The six-lane layout of 5ef8bb0 is that of commit 17c2f02, whose
clean run had also ended SIGNOFF PASS with the same figures.

Sign-off's setup and hold of the six-lane block by mode and corner, run
15 against run 17, are listed below (``scripts/slack_table.py``).

======== ================ ========== ========== ========== ==========
Mode     Corner           Setup      Setup      Hold       Hold
                          before     after      before     after
======== ================ ========== ========== ========== ==========
bist     fast_1p32V_m40C      +3.029     +2.952     +0.115     +0.097
bist     slow_1p08V_125C      +0.265     +0.156     +0.366     +0.305
bist     typ_1p20V_25C        +2.304     +2.142     +0.205     +0.179
capture  fast_1p32V_m40C     +13.833    +13.590     +0.115     +0.097
capture  slow_1p08V_125C     +12.452    +11.838     +0.366     +0.305
capture  typ_1p20V_25C       +13.338    +12.961     +0.205     +0.178
func     fast_1p32V_m40C      +3.029     +2.952     +0.115     +0.097
func     slow_1p08V_125C      +0.265     +0.156     +0.366     +0.305
func     typ_1p20V_25C        +2.304     +2.142     +0.205     +0.179
shift    fast_1p32V_m40C     +13.833    +13.590     +0.115     +0.097
shift    slow_1p08V_125C     +12.452    +11.838     +0.366     +0.305
shift    typ_1p20V_25C       +13.338    +12.961     +0.205     +0.178
======== ================ ========== ========== ========== ==========

The same for the eight-lane block is listed below.

======== ================ ========== ========== ========== ==========
Mode     Corner           Setup      Setup      Hold       Hold
                          before     after      before     after
======== ================ ========== ========== ========== ==========
bist     fast_1p32V_m40C      +3.074     +2.896     +0.113     +0.103
bist     slow_1p08V_125C      +0.299     +0.290     +0.360     +0.247
bist     typ_1p20V_25C        +2.370     +2.024     +0.211     +0.164
capture  fast_1p32V_m40C     +13.576    +13.669     +0.113     +0.103
capture  slow_1p08V_125C     +11.861    +12.048     +0.360     +0.247
capture  typ_1p20V_25C       +12.960    +13.087     +0.211     +0.164
func     fast_1p32V_m40C      +3.074     +2.896     +0.113     +0.103
func     slow_1p08V_125C      +0.299     +0.290     +0.360     +0.247
func     typ_1p20V_25C        +2.370     +2.024     +0.211     +0.164
shift    fast_1p32V_m40C     +13.576    +13.669     +0.113     +0.103
shift    slow_1p08V_125C     +11.861    +12.048     +0.360     +0.247
shift    typ_1p20V_25C       +12.960    +13.087     +0.211     +0.164
======== ================ ========== ========== ========== ==========

The six-lane worst setup path has 0.109 ns less slack than run 15's and
is the least of the release's margins, +0.006 ns over the target; the
ECO stage repaired the routed layout from -0.665 ns at the slow corner.


Pins (B11). The second clean runs (commit 17c2f02) were stopped when
``make lef-dropin`` failed the six-lane views against release 1.3's
abstract with 151 differences: placed again by the pin placer within
their edge regions, the stream, scan and test pins had moved (for
example ``m_axis_tdata[0]`` from y 435.44 to 459.80 um), since the
regions follow the floorplan and the placer follows the netlist. With B11,
each block placed its signal pins from a table of release 1.3's shapes
(``flow/pins/BLOCK.txt``, written by ``scripts/pin_table.py`` from the
abstracts of run 16; ``flow/pins.tcl`` still places a table where one
exists), and the six-lane drop-in passed with 177 pins and 187 shapes
equal. The six-lane clean run with
the table (commit 3c54ea4 with the eight-lane table taken out, 7767327)
then failed sign-off's clock check on one flop:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 201.56 ps (at most 150),
        u_matcher.config_q[29]$_DFF_PN1_/CLK; 1 of 8763 pins over

Its gate copy stood at (1896.5, 347.8) um below bank 1 and the flop at
(1922.9, 442.3) um above it, the case of B10 again, but the tree's
balancing had not named this flop as crossing a macro; no further
layout was tried for release 1.4. The six-lane table was
taken out too (5ef8bb0), so both blocks are released with the placer's
pins and the layouts that signed off, and the drop-in is open for both
(``signoff/pending``, target:lef_dropin).

The eight-lane block did not route with release 1.3's pins. Its
global route overflowed by 69 tracks (24 allowed) at the bank column's
channel mouths, x 1,300 to 1,600 um, around y 250 to 350 and 950 to
1,100 um, where it had 10 with the placer's pins. Without the label row
rule of B5 it overflowed by 46 (B12), and with Metal3 held back by 0.25
in place of 0.35 against the horizontal overflow at the mouths by 36
(B13), against 24 allowed.

Second layout. Run 15's second six-lane layout, placed at a target
density of 0.47 in place of 0.45, had missed the macro clock window by
up to 0.22 ns. Built again with B7 and B10 (before B11), its clock
check passes in every mode and corner: 2.189 to 2.694 ns, skew 0.505
ns, macro pins -0.100 to +0.058 ns, with 13 buffers in front of macro
pins. Its flow's final timing reads hold +0.071 ns at the fast corner,
under the release's 0.08 ns; that layout is a probe, not a release,
and its hold was not pursued.

5 Equivalence
=============

Sign-off's equiv check proves each rebuilt final netlist against its
synthesis, and its rtl check proves that synthesis against revision B's
RTL, in run 17 (equiv 6 of 6 and rtl 7 of 7 items on the six-lane block, equiv 6 of 6 and rtl 6 of 6 on the eight-lane block). Run 16 proved each ECO netlist in the same
two steps against the patched RTL of run 16, which is byte-identical to
revision B's (section 1). Both databases of each block are thus proved
against one RTL, so the chip can take release 1.3's ECO database or
revision B's.

6 Current density
=================

The IR check now writes the current of every resistor of each grid
solution (``analyze_power_grid -enable_em``), and
``scripts/current_density.py`` judges them at 1.25 times each window's
draw against the technology LEF's DC average limits: 1 mA per um on
Metal1, 2 on Metal2 to Metal5 and 15 on TopMetal1, 0.4 mA per cut on
Via1 to Via4 and 1.4 on TopVia1. A metal resistor is judged by the
current through the cross-section of the shape that holds it, over the
shape's width; a via array by the summed current of its resistors over
its cut count. The first clean runs stopped in the IR check, whose
parser took the Net line of each rail's EM section for a second IR
report; it now reads the Net line of each IR report alone (commit
cadeb91).

The worst ratio of each layer and rail is listed below, for each block
in its clean run, with the window that set it and its place in um. The
Metal4 entries lie on the supply pins of the banks of lanes 0 and 5
(both blocks), the Metal5 and TopVia1 entries at the north-east and
south-east taps beside them, and the Metal1 entries on rails in the
label channel. Every layer stays within 72% of its
limit; the eight-lane Metal5 VSS strap at (2002, 1559) um is the
nearest, at 71.1% in the group window.

========= ===== ============ ================================== ==================================
Layer     Rail  Limit        newent_flc                         newent_flc8
========= ===== ============ ================================== ==================================
Metal1    VDD   1 mA/um      29.49% BIST (285, 1270)            29.37% BIST (290, 1263)
Metal1    VSS   1 mA/um      27.87% workload (324, 404)         38.41% BIST (271, 1365)
Via1      VDD   0.4 mA/cut   6.07% BIST (301, 1270)             7.06% BIST (421, 68)
Via1      VSS   0.4 mA/cut   5.71% BIST (391, 132)              6.97% BIST (391, 64)
Via2      VDD   0.4 mA/cut   6.07% BIST (301, 1270)             7.06% BIST (421, 68)
Via2      VSS   0.4 mA/cut   5.71% BIST (391, 132)              6.97% BIST (391, 64)
Via3      VDD   0.4 mA/cut   6.07% BIST (301, 1270)             7.06% BIST (421, 68)
Via3      VSS   0.4 mA/cut   5.71% BIST (391, 132)              6.97% BIST (391, 64)
Metal4    VDD   2 mA/um      43.46% groups (1859, 1460)         42.02% groups (1980, 1546)
Metal4    VSS   2 mA/um      40.26% groups (1890, 46)           44.51% groups (2001, 46)
Via4      VDD   0.4 mA/cut   20.78% BIST (361, 62)              21.23% BIST (421, 62)
Via4      VSS   0.4 mA/cut   18.04% BIST (391, 31)              18.65% BIST (391, 31)
Metal5    VDD   2 mA/um      56.91% groups (1851, 1483)         56.88% groups (1971, 1569)
Metal5    VSS   2 mA/um      49.59% groups (1881, 1473)         71.06% groups (2002, 1559)
TopVia1   VDD   1.4 mA/cut   30.77% groups (1857, 1483)         35.74% groups (1977, 34)
TopVia1   VSS   1.4 mA/cut   31.20% groups (1887, 1473)         34.22% groups (2007, 1559)
TopMetal1 VDD   15 mA/um     13.25% groups (1857, 1489)         14.78% groups (1977, 1570)
TopMetal1 VSS   15 mA/um     12.31% groups (1887, 1479)         14.81% groups (2007, 9)
========= ===== ============ ================================== ==================================

No resistor of either block lies off the grid. Of each solution's
339,178 to 339,337 resistors at six lanes and 386,596 to 388,183 at
eight, 27,426 to 33,014 and 32,693 to 37,669 lie inside standard cells'
own supply pins, which the solver joins to the rails; they are counted
but not judged.

The check's self-test passes on a small grid and fails on a strap
thinned to half its width, on limits scaled by half, and stops on a
missing solution, a via layer without a limit, an unread line and a
resistor off the grid. ``make current-density-faults`` runs the check
on each block's own solutions with the limits scaled to a fifth and
passes only when it fails, which it did in both clean runs. Signal and
clock nets are not judged, since the kit's LEF gives no AC limits. The
LEF's limits carry no temperature; the SG13G2 process specification
gives the conditions at which they hold.

7 Views
=======

``make views`` and ``make views-readback`` built and read back the
hand-off views of both blocks in the clean clone after sign-off (GDS,
LEF, Liberty of func at three corners and shift at two, SPEF, SDC of
each mode, netlist, STIL and chain table). Both read back with 865 port
slacks in five views and none flagged, and the abstract and GDS checks
pass. ``make lef-dropin`` against release 1.3's abstracts fails on both
blocks: the outline (2251.2 by 1500.66 and 2387.04 by 1591.38 um) and
the supply taps are equal, but 151 signal pins of the six-lane block
and 155 differences on the eight-lane one have other shapes (section 2, B11 to
B13).

8 Times
=======

The runs' wall-clock times are listed below, the two blocks side by
side on 15 cores with eight layout threads each, and CI on a third
clone beside them.

============================================ ============== ==============
Step                                         newent_flc     newent_flc8
============================================ ============== ==============
``make signoff`` from an empty build folder  49 min 32 s    60 min 54 s
Layout, synthesis to GDS                     8 min 10 s     12 min 36 s
``make views`` and ``make views-readback``   0.6 min        0.6 min
CI (``.ci/run``, both blocks)                16 min 11 s
============================================ ============== ==============

Not run in this release: DRC and LVS of the hand-off GDS outside
sign-off, and the strict antenna deck of the top.
