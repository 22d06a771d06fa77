=====================================
Run 09: TopMetal1 straps of 10 um
=====================================

1 Cause
=======

Run 08 passed every check, but the project's IR check left the chip
little of the budget at 1.25 times the BIST peak::

    VDD      17.50     17.50      21.88     1.823   PASS
    VSS      16.30     16.30      20.37     1.698   PASS

The drop at the peak (1.44%) also missed the plan's working target of
1.2%. It was 10 to 17 mV over the whole core, even beside the taps, so
most of it lay ahead of the cells: each rail enters at three TopMetal1
straps on each edge, and those straps of 4 um carry the rail's whole
current towards the middle of the block.

2 Fix
=====

A copy of run 08's DEF with every TopMetal1 strap at 10 um, and the
same vias, gave 11.4 mV on VDD in the IR script. The grid was then
built with straps of 10 um (commit 71341ba), still centred on the
Metal4 straps and 20 um apart between VDD and VSS. The project's IR
check now also simulates the workload itself instead of taking its
power from a sign-off run.

========================== ================ ================
Figure                     Run 08           Run 09
========================== ================ ================
TopMetal1 strap width      4 um             10 um
Power at the BIST peak     106.2 mW         107.7 mW
IR drop at the peak        1.44%            0.81%
VDD at 1.25 x the peak     21.88 mV, 1.82%  12.33 mV, 1.03%
VSS at 1.25 x the peak     20.37 mV, 1.70%  11.54 mV, 0.96%
Workload power (own check) 89.3 mW, given   91.19 mW
Setup, hold at sign-off    +0.330, +0.096   +0.327, +0.073
Placed instances           60,278           60,744
Clock insertion, skew      2.58, 0.55 ns    2.46, 0.42 ns
Longest hop without latch  135.8 um         146.8 um
========================== ================ ================

Power at the peak rose by 1.5 mW, most of it in the clock network
(22.5 to 23.9 mW), which the router laid out again around the new
straps. The flow ran from the netlist in
2 min 41 s, with 6 tracks over capacity at global route and routed
slack of +0.37 ns setup and +0.06 ns hold in its own view.

3 Sign-off
==========

The whole sign-off run, with ``--record``, ended::

    SIGNOFF PASS newent_flc: 30 passed; not applicable: frozen, rebuilt, levels, record

It took 41 minutes on eight cores; DRC with the extra rules ended last.

``make signoff`` in a fresh clone of commit 1375540, with an empty
build folder, then rebuilt the netlist, layout and GDS, ran the
project's own checks and the whole sign-off in 41 min 50 s. Its record
check found all 21 recorded figures within their bounds::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS newent_flc: 30 passed; not applicable: lock, frozen, rebuilt, levels

The lock check had no locked copy to compare in that clone. Mutants, coverage and the bench are those of run 08, since the
RTL and testbench did not change.

4 Not checked
=============

The IR check's workload window includes the 2,000 quiet cycles before
the bench's measurement mark; its busiest phase alone drew 94.6 mW on
the earlier grid, still below BIST. Current density is not judged. The
scan stitch now leaves seven lockup latches on hops of up to 734.3 um
within one quadrant.
