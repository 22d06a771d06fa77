=================================
Run 06: the whole sign-off run
=================================

1 Setup
=======

The sign-off command ran every check on the routed layout of run 05,
with the configuration of commit ce5b816, on 14 cores. An
earlier whole run on the same layout failed its netlist checks: the
netlist reader refused a clock buffer named as its net, scan ports had
no budget in the functional modes, the lockup latches and 94 crossings
were not listed, and the scan that the layout adds was compared against
the RTL. Each was mended in the flow or the configuration before this
run, and the flow of commit fb92a75 was run again. Its own figures are
listed below.

=========================== =========================================
Figure                      Value
=========================== =========================================
Placed instances            53,463, 13 macros among them
Setup slack, placement      +0.27 ns
Clock insertion, slow       2.09 to 2.60 ns
Clock skew, slow            0.38 ns func and bist, 0.51 ns shift and
                            capture
Hold cells                  1,139 delay cells and 11 buffers, 1.91%
Scan                        16 chains, 491 to 492 flops, 15 latches,
                            longest hop without a latch 130.6 um
=========================== =========================================

2 Results
=========

The checks and their results are listed below.

============ ==========================================================
Check        Result
============ ==========================================================
lock         pass
design       pass
bench        pass, 15 of 15 items
coverage     pass, lines and branches
mutants      pass, 28 of 30 and the control set
gatesim      pass, synthesized and final netlists from random starts
size         pass, 44,249 cells
equiv, rtl   pass
structure    pass, 15 lockup latches listed
crossings    pass, 12 of 12 items
placement    pass
macros       pass
grid         pass
routing      pass, no router marker, no open or short
antenna      pass
power, ir    pass; drop 0.92% on VDD and 0.89% on VSS at the workload
corners      pass
parasitics   pass
slack        pass, 78 of 78 items: setup and hold in four modes at the
             slow and fast corners
clocks       pass
electrical   pass
sdc          pass
constrained  pass
exceptions   pass
lvs          pass
drc          pass, no marker of the main and extra rules
goals        open: bench_storm_cycles_per_group 70.952 of 70
============ ==========================================================

3 Not checked
=============

BIST power on all macros at once was not simulated, so the drop at the
BIST peak is unknown (``ir_bist_peak`` in ``signoff/pending``). The
kit's macros are black boxes to LVS.
