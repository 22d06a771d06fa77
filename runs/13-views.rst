======================================
Run 13: hand-off views and read-back
======================================

1 Views
=======

``make views`` and ``make views-readback`` ran in the clean clone of run
12, on its signed-off database, in 42 s on four threads. The views
below were built in ``build/views/``.

=================================== ============ ======================================
File                                Size         Content
=================================== ============ ======================================
newent_flc.gds                      73.9 MB      Merged with cells and SRAMs, pins and
                                                 labels on Metal2, Metal3, TopMetal1
newent_flc.lef                      79.7 kB      Abstract, 2251.20 x 1500.66 um
newent_flc.v                        7.6 MB       Final netlist with scan
newent_flc_func_{slow,typ,fast}.lib 516 to 519   Functional mode, one session a corner
                                    kB
newent_flc_shift_{slow,fast}.lib    553 kB       Shift mode, one session a corner
newent_flc_{func,bist,shift,        80 kB each   Each mode's constraints as closed
capture}.sdc
newent_flc.spef                     98.3 MB      Kit's pattern rules, LEF vias; the one
                                                 the models and sign-off use
newent_flc_{min,nom,max}.spef       126 to 134   The kit's three corner files
                                    MB
newent_flc_scan.stil, _scan.txt     525 kB,      16 chains as STIL ScanStructures and as
                                    1.1 MB       a table
=================================== ============ ======================================

The abstract check in ``make views`` passed: its size equals the GDS
boundary, the signal pins lie on their edges and layers, clk is the
westmost south pin, each rail has three TopMetal1 taps on the north and
three on the south edge, and nothing is drawn on TopMetal2.

2 Read-back
===========

Every port was timed in five views (func at the slow, typical and fast
corners, shift at the slow and fast corners) twice: on the routed
database with its SPEF, and on the LEF and Liberty in a wrapper top with
the same constraints. 865 port slacks were compared. Apart from the
flagged ports, the largest difference is 7 ps (m_axis_tdata at func
slow). Eight differences lie above 50 ps, all on the reset pins::

    func    slow   rst_n    input   7.876   10.246   2.370   FLAG
    func    slow   trst_n   input   6.710    7.732   1.022   FLAG
    shift   slow   rst_n    input  34.817   37.226   2.409   FLAG

Their paths are bounded by ``set_max_delay -ignore_clock_latency``,
which a Liberty model cannot express, so the model counts the capturing
clock's insertion delay into its check and reads later by about that
delay. The integration notes tell the chip to take these budgets from
the block's SDC. ``make views-readback`` exits 1 on these flags, as it
should.

KLayout opened the GDS: its top cell is newent_flc, its boundary is
(0, 0) to (2251.2, 1500.66) um, and its 42 Metal2, 133 Metal3 and 12
TopMetal1 pin shapes equal the LEF's, each with its label.

3 Not compared
==============

The clock ports clk and tck were not compared, since a clock port's
slack covers every path inside. The models' clock insertion arcs, pin
capacitances and limits, the LEF's obstruction shapes and antenna
values, and the bist and capture modes (which have no model) were not
compared. No pattern tool read the STIL file, and no LVS or DRC ran on
the delivered GDS apart from sign-off's on the same layout. The port
timing in the read-back counts port delays from the clock port on both
sides, so its negative output slacks are not sign-off results.
