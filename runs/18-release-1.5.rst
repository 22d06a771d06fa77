==================================================================
Run 18: release 1.5, the 135 MHz speed grade newent_flc8_135
==================================================================

Release 1.5 adds ``newent_flc8_135``, the eight-lane cell ``newent_flc8``
at 135 MHz (7.407 ns in func and bist), and signs off all three levels
from one commit. The grade is its own level: ``LEVEL=newent_flc8_135``
with ``designs/newent_flc8_135.json`` (``+period_ns=7.407`` on every
bench run), ``signoff/newent_flc8_135.toml`` and the locked limits,
``flow/newent_flc8_135.mk`` and ``.tcl``. The constraints read the
period from ``CLK_PERIOD_NS``, which the grade exports; the 120 MHz
blocks keep 8.333 ns.

1 Trial
=======

The RTL of release 1.4 was synthesized at 7.407 ns (44,625 cells,
811,084 um2 of cells, 9,927 flops) and placed on a first floorplan of
the grade, sized from that netlist at 52% and 1.5:1 (die 2392.80 x
1595.16 um, 51.71%), with the eight-lane bank arrangement. Every
endpoint within 0.5 ns was listed at the slow corner in func mode with
scan flops, clock gates, the 5% derates and 0.25 ns of uncertainty in,
clocks ideal (``report_checks -format end`` on ``detail_place.odb``),
and grouped by family. Only the read registers of the 512-word macros
failed, 160 endpoints, worst -0.13 ns. The families that the plan names
passed with little to spare.

=============================================== ========= ============ ============ ============
Family (endpoint)                               Endpoints Trial 0 (ns) Trial 1 (ns) Trial K (ns)
=============================================== ========= ============ ============ ============
Sums read registers (``dout``)                  128       -0.130       +0.060       +0.070
Parent table read registers                     32        -0.050       +0.120       +0.130
Label read registers                            64        +0.030       +0.210       +0.250
Accumulator from the token FIFO pointer         10        +0.053       > +0.40      +0.243
Lane window tests from ``scan_frame``           7         +0.070       +0.250       +0.230
(``stage_free``)
Lane window tests (``stage_candidate``)         8         +0.076       +0.240       +0.299
Labeller FIFO from the ingress read pointer     171       +0.104       +0.280       +0.178
Lane expiry (``stage_close``)                   7         +0.110       +0.230       > +0.40
Oldest-match select into ``write_join``         8         +0.899       > +0.40      +0.650
=============================================== ========= ============ ============ ============

Trial 1 is the same placement after the first RTL change below, and
trial K the placement of the final RTL (all three changes) on the
grade's final floorplan. The select and the former's pointer paths were
not near failing at placement; the lane tests were, and failed later,
behind the tree, until the third change. At placement the clocks are
ideal, so the read registers gain their macros' early clock only after
the tree.

2 RTL changes
=============

Three changes, each in the shared sources, so that both 120 MHz blocks
carry them.

1. The read register of every SRAM wrapper loaded ``A_DOUT`` through
   ``if (read_1)``, a multiplexer of about 0.19 ns. The read enable now
   gates the register's clock (``u_dout_gate``, ``flc_clock_gate`` with
   ``scan_en``), so ``A_DOUT`` drives ``D``. Called for by trial 0
   (above).
2. The lane's window tests took ``scan_frame`` straight from the
   matcher. On the first routed trials its path into lane 2's
   ``stage_candidate`` missed by 0.19 ns at global route. Each lane now
   keeps a copy (``lane_frame``) loaded the cycle after the frame.
3. The tests were a 16-bit subtraction and a comparison in series. On
   trial I (below) lane 4's ``stage_reason`` and ``stage_free`` missed by
   0.051 and 0.029 ns after routing, through 16 cells from
   ``u_bank.dout[34]``. A test ``frame - word <= limit`` modulo 2^16 is
   the word lying in the interval from ``frame - limit`` to ``frame``,
   which may wrap through 0; the lane now registers the low end and the
   wrap of each interval (time window, timeout, maximum duration less
   one) with the frame, and tests with two comparisons side by side.
   A check of the arithmetic over all 65,536 words for 685 pairs of
   frame and limit found no difference.

No stage was added: the copies load in the cycle after the frame, and
the first word of a scan reaches the compare stage two cycles after it.
The bench and the lane write check pass on the RTL at 7.407 ns.
The synthesized cells against run 17 are listed below.

============== ================ ================ ============== ===============
Block          Run 17 (um2)     Release 1.5      Change         Flops
============== ================ ================ ============== ===============
newent_flc     702,490          712,817          +10,327        8,757 to 9,165
newent_flc8    806,040          818,626          +12,586        9,927 to 10,471
============== ================ ================ ============== ===============

3 Floorplan
===========

The grade's outline is sized from its own synthesis at 52% and 1.5:1.
Its first floorplan kept the eight-lane arrangement: three facing pairs
in the east column with channels of 311 to 421 um, and lanes 6 and 7
apart, 260 um west of the column. A second candidate moved the pair
apart 80 um nearer the column and the select (``apart_gap`` 180). A
global route of each decided between them.

========================== ================ =================== ================
Candidate                  Lanes 6, 7 at x  Overflow (24 kept)  Setup at GR
========================== ================ =================== ================
A, street of 260 um        553 um           24                  -0.98 ns
B, street of 180 um        633 um           1,786               -1.42 ns
========================== ================ =================== ================

Candidate A was kept. Both ran with the same netlist and flow (run D
and its copy); A's miss at global route came from two faults mended
later (section 5), B's from the street, whose vertical wires between
the north of the core and the selects overflowed. On A every lane's
result registers lie within 700 um of the select's registers on the
trial placement (centres 31 to 253 um apart); section 7 gives each
lane's distance and the slack of its path on the final layout.

4 Clock schedule
================

The seven 512-word macros are clocked 0.20 to 0.30 ns before the
register mean at the slow corner in every mode; the banks keep 0.15 ns
either side. The tree moves each early macro to the tree net of its
quadrant that brings it nearest 0.25 ns early, then adds buffers whose
step fits the window. The gates of their read registers, which the tree
clocked as early as the macro, get delay in front up to the register
mean, or the macro's offset is given back (on the first tree the sums'
registers came 0.14 ns before the macro's pin). After routing, the ECO
stage holds each early macro inside the window against the mean of the
core clock's registers, as the clock check takes it. The clock check
judges the window at the slow corner, and no more than 0.30 ns early at
the fast one.

5 Layout trials
===============

Each trial below is one build of the grade to GDS; all but the first
ran at 7.407 ns with the RTL of its day. Final timing is the flow's own
(OpenRCX extraction scaled by corner, each scene), and the clock figures
are the clock check's at the slow corner.

===== ====================== ======== ======== ======== ======== ===================================
Run   Change before it       Overflow GR setup Setup    Hold     Clock and result
===== ====================== ======== ======== ======== ======== ===================================
A     early macros, read     45       -0.54    n/r      n/r      stopped at global route
      gates
C     read flops held at     474      -0.58    n/r      n/r      the placer filled the 24 um between
      every macro, 6 um halo                                     two banks' backs
      on every edge
D     halo of 6 um on the    24       -0.98    n/r      n/r      bank read flops held at their pins
      pin edge only                                              moved the wire behind them;
                                                                 scan_in[0] on a TAP flop
F     read flops held at     19       -0.48    +0.055   +0.101   3.050 ns, skew 0.902 ns; a flop of
      the early macros only;                                     lane 0 0.57 ns early, four of lane 7
      chains start and end                                       0.33 ns late
      on clk
G     every flop across a    7        +0.08    +0.118   +0.098   2.585 ns, skew 0.526 ns; three label
      macro gets a copy;                                         macros 0.156 to 0.194 ns early
      6 um halo only on
      early macros
I     ECO judges against     n/r      n/r      -0.051   +0.100   pass: 2.631 ns, skew 0.563 ns,
      the core mean, with                                        macros 0.223 to 0.285 ns early;
      margin and undo                                            lane 4's tests -0.051 ns
J     window tests as        1        -0.13    +0.130   +0.104   2.807 ns, skew 0.586 ns; three
      intervals (RTL)                                            macros 0.311 to 0.336 ns early
K     tree net chosen for    n/r      n/r      +0.118   +0.094   2.836 ns, skew 0.608 ns; three
      the aim (0.25 ns),                                         macros 0.302 to 0.321 ns early;
      drivers resized                                            buffers after routing oscillated
L     aim 0.18 ns, drivers   n/r      n/r      +0.089   +0.097   2.823 ns, skew 0.584 ns; five
      alone after routing                                        macros 0.270 to 0.295 ns early, the
                                                                 parent 0.318, the low sums 0.190
===== ====================== ======== ======== ======== ======== ===================================

Trial L is the layout of the release: the clean run of section 9 built
it again to the picosecond.

Trial F's split copy of a gate found no tree net on the far side of a
bank and was left on its gate, 0.57 ns early; sent instead to the gate's
own net round the bank, a flop of lane 5 came 0.55 ns late. Such a copy
now takes the nearest tree net on its own side with room, whatever its
arrival, and the trims after routing level it. On trial J the tree's
move of three label macros a level up overshot to 0.31 ns, and one
buffer in front (a step of about 0.12 ns) would have passed the
window's early end, so the ECO stage left them.

6 Other changes
===============

* Read flops of the early macros stand in front of their pins (section
  11.1 of the datasheet), locked before repair; the farthest is 15 to
  16 um from its pin. Held at every macro, the banks' read flops moved
  the wire behind them and lane 5's compare stage missed by 0.80 ns at
  global route (trial D), so the banks' read flops stay with the placer.
* The pin edge of an early macro keeps a halo of 6 um; every other edge
  keeps 10 um by the blockage.
* The scan path starts and ends on the core clock. On trial D chain 0
  began on ``u_tap.fails_q[7]``, so ``scan_in[0]`` fell under the
  crossing bound from clk to tck one period after its 3.75 ns budget
  (-0.98 ns at global route); chain 15 ended on ``u_tap.dr_q[12]``.
* The grade's final-timing floor is its working target, +0.05 ns.

7 Mutants
=========

Change 3 brought a new survivor in control logic, ``'word >= low'
inverted`` in the wrapping branch of a lane's time test: no locked case
runs the frame count through 0. ``verif/gen_frame_wrap.py`` writes a
case from the reference model with eight flashes of each kind open
across the wrap (outside the time window within the timeout, within
the timeout, within the maximum duration), spread over every lane, at
six and at eight lanes (``tests/cases/frame_wrap``). The testbench's
powerup test plays it with ``+case_dir``, as an extra bench of all
three levels. The RTL passes it; the same mutant written into the RTL
by hand fails it at output beat 162.

8 Read paths and the select
===========================

``make macro-paths`` times func and bist alone at the slow corner on the
grade's final layout (OpenRCX extraction scaled as sign-off scales it).
The table below gives each 512-word macro's clock offset from the
register mean (clock check, func, slow), its DOUT bits, the farthest
read flop from its pin, the worst path through its DOUT in each mode
and the worst path into its inputs. Every DOUT bit drives one flop's D.

======================== ======== ===== ======== ========== ========== ==========
Macro                    Offset   Bits  Reach    Read, func Read, bist Inputs
                         (ns)           (um)     (ns)       (ns)       (ns)
======================== ======== ===== ======== ========== ========== ==========
``u_label_a_even``       -0.290   16    14.8     +0.407     +0.407     +3.785
``u_label_a_odd``        -0.295   16    14.8     +0.385     +0.385     +3.802
``u_label_b_even``       -0.285   16    15.7     +0.398     +0.398     +4.081
``u_label_b_odd``        -0.295   16    15.7     +0.382     +0.382     +4.370
``u_parent``             -0.318   32    13.3     +0.271     +0.271     +2.654
``u_sums_high``          -0.270   64    15.5     +0.161     +0.161     +2.120
``u_sums_low``           -0.190   64    14.9     +0.089     +0.089     +2.777
======================== ======== ===== ======== ========== ========== ==========

The low sums, 0.010 ns short of the window, hold the grade's worst
path. The banks' read paths keep +0.506 to +1.251 ns with their read
flops where the placer put them, 125 to 178 um from the farthest pin.

Each lane's distance from its result registers to the select's
registers (centre to centre, and the farthest of them) and its worst
path into ``write_join`` or ``write_open`` are listed below.

===== ============= ============= ==============
Lane  Centre (um)   Farthest (um) Select (ns)
===== ============= ============= ==============
0     139.9         417.1         +1.102
1     69.3          408.8         +1.325
2     57.8          384.8         +1.850
3     66.9          281.7         +1.435
4     203.1         490.4         +1.634
5     219.6         488.2         +1.733
6     40.0          306.5         +1.939
7     40.6          253.3         +1.859
===== ============= ============= ==============

9 Release runs
==============

``make signoff SIGNOFF_ARGS=--record`` ran for the three levels from one
fresh clone of commit 29bdf20 with an empty build folder, side by side
on five cores each (the eight-lane block started 10 minutes after the
others), and every run ends SIGNOFF PASS, 29 checks each (lock, frozen,
rebuilt, levels and record not applicable), with every check of the
project's own passing; the grade's clock check reports the two macros
outside their window as open (``signoff/pending``,
``early_macro_window``). A first clean run of a4673cf had stopped the
grade's power and IR checks on the name of the power run, which 29bdf20
corrects; its other 27 checks passed, on the same layout. The grade's
layout of 29bdf20 is that of trial L to the picosecond. The figures
below stand beside run 17's (release 1.4).

=================================== ============== ============== ============== ============== ==============
Figure                              flc, run 17    flc, run 18    flc8, run 17   flc8, run 18   flc8_135
=================================== ============== ============== ============== ============== ==============
Synthesized cells                   38,254         37,456         44,121         43,174         43,461
Starting utilization                51.64%         52.13%         51.83%         52.38%         51.67%
Placed instances, fill excluded     50,926         49,995         59,050         57,599         57,517
Cell area, fill excluded (um2)      982,846        995,540        1,134,646      1,141,905      1,139,802
Global route overflow (tracks)      0              2              10             6              0
Sign-off setup (ns)                 +0.156         +0.364         +0.290         +0.440         +0.089
Sign-off hold (ns)                  +0.097         +0.100         +0.103         +0.084         +0.097
Insertion, slow (ns)                2.581          2.556          2.828          2.880          2.823
Skew, slow (ns)                     0.401          0.349          0.477          0.466          0.584
Hold cells                          2.99%          3.48%          3.99%          2.84%          2.94%
Power at BIST, sign-off (mW)        76.93          77.18          87.72          86.16          97.20
Clock power, sign-off (mW)          15.95          16.34          20.33          18.85          21.49
IR at 1.25 x peak, VDD and VSS      0.798, 0.746%  0.794, 0.755%  0.801, 0.740%  0.766, 0.722%  0.841, 0.797%
Current density, worst              56.9%          59.4%          71.1%          72.3%          81.8%
Chains: flops, hop (um), latches    547-548, 118.8 572-573, 142.8 620-621, 145.7 654-655, 143.8 654-655, 138.4
                                    , 4            , 5            , 4            , 4            , 4
Wire length (m)                     4.61           4.58           5.66           5.45           5.50
=================================== ============== ============== ============== ============== ==============

The 120 MHz blocks carry 408 and 544 more flops than in run 17 (the
lanes' frame and bounds), and their read registers lose their load
multiplexers. Their LEFs are drop-ins for release 1.4's: ``make
lef-dropin`` finds the outline, 177 pins and 187 pin shapes equal on
both. The grade's power at BIST is 10.8% above the eight-lane block's,
near the 12.5% of its clock, and its worst current density, 81.8% of
the DC limit on a Metal5 VDD strap by the north-east tap in the group
window, is the nearest of any release.

10 Equivalence and views
========================

Sign-off's equiv and rtl pass on each level's final netlist against
the RTL of 29bdf20 (6 of 6 items each). The rtl check notes that it is
not a full proof on any of them: one of 30,313 compare points of the
six-lane block (``u_former.u_accum.p1_col_low_q[11]``), one of 34,781
of the eight-lane block and two of 34,781 of the grade (bits 10 and 11
of the accumulator's ``p1_row_low_q``) rest on 20,000 random cycles. ``make views`` and ``make views-readback`` of the clean
clone built and read back the views of all three levels (GDS, LEF,
Liberty of func at three corners and of shift at two, SPEF, SDC of each
mode, netlist, STIL and chain table): 865 port slacks in five views, none
flagged, on each; the grade's views stand in
``build/newent_flc8_135/views``.

11 Times
========

Wall-clock times of the clean runs, side by side on five cores each:
``newent_flc`` 58 min 46 s, ``newent_flc8`` 69 min 21 s, ``newent_flc8_135`` 63 min 29 s. The
layout of a level to GDS takes 10 to 14 minutes of that on eight
threads; trial runs of the grade from the tree stage took about 10
minutes. CI (``make ci``, the three levels side by side) passed on a
clean clone of a4673cf in 11 min 56 s.
