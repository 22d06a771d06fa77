==========================================
Runs 07 and 08: four close entries a lane
==========================================

1 Cause
=======

Run 06 ended SIGNOFF OPEN on one goal, the group rate under a close
storm (review case C1)::

    fail bench_storm_cycles_per_group: 70.952, above 70

In the storm case every sweep closes 24 flashes, four in each lane at
the same four slots. A lane had two close entries, and the closer
drains one record per two cycles, so the third and fourth close of a
lane held the scan until an entry was free.

2 Fix
=====

Each lane now keeps four close entries as a ring, with a head pointer
and a count (commit e28ed13). A word read from the bank is loaded into
the entry that the next close will fill whenever the ring is not full
at the end of the cycle, as before. The storm's four closes per lane
now enter without a hold.

============================== ================ ================
Figure                         Run 06           Runs 07 and 08
============================== ================ ================
Storm rate, cycles per group   70.952           70.000
Synthesized cells              44,249           48,246
Flops                          7,862            8,750
Die                            2251.20 x        2302.08 x
                               1500.66 um       1534.68 um
Starting utilization           51.60%           51.73%
Setup, hold at sign-off        +0.489, +0.092   +0.330, +0.096
============================== ================ ================

The flow ran unchanged from the new netlist to GDS in 2 min 39 s on
eight threads, with 4 tracks over capacity at global route and no
router marker.

3 Scan tracer
=============

With the new netlist ``check-scan`` failed on 24 hops between flops in
the row just below the horizontal quadrant line, read as crossing
branches without a lockup latch. The tracer's pattern missed the kit's
``SITE  CoreSite`` (two spaces), took a row height of 0 and put the
line half a row low. It now reads the site and stops when a LEF set has
none. The stitching and the clock tree always used the database's core,
so the chains themselves did not change.

========================= ============================================
Scan figure               Run 07
========================= ============================================
Chains                    16, 546 to 547 flops
Lockup latches            12, 7 of them for hops within one quadrant
                          (up to 242.5 um)
Longest hop, no latch     135.8 um
========================= ============================================

4 Power at the peak
===================

Run 07 was a whole sign-off run with the workload as the power run. A
run of the power and IR checks alone on the same layout took the
bench's first BIST run instead, between the edges of ``s_axis_tready``.

================== =============== ==============
Power run          Power (mW)      IR drop
================== =============== ==============
Workload (run 07)  89.3            1.05%
BIST, 10,326 cyc.  106.2           1.44%
================== =============== ==============

BIST is the peak, so the configuration now takes it (run 08). The
project's IR check at 1.25 times the peak (``make ir-peak``) simulates
BIST on the final netlist and solves each rail from its six taps::

    Power        BIST 107.33 mW (typical corner), workload 89.30 mW (given)
    VDD      17.50     17.50      21.88     1.823   PASS
    VSS      16.30     16.30      20.37     1.698   PASS

It failed with one tap a rail (136 mV on VDD at 1.25 times), and on run
06's layout a workload activity gave 80.6 mW and 11.0 mV, against
sign-off's 80.1 mW and 0.92%.

5 Other checks
==============

``check_power_grid`` on both rails now ends the placement stage, so CI
sees a broken grid. It failed with PSM-0069 when the Metal4 straps of
VDD were taken out of run 06's database.

A stricter copy of the kit's antenna deck, in which a diode counts only
where it stands on the net's own lower metal, found no marker on the
GDS of run 06 (14 minutes) nor on that of runs 07 and 08 (20 minutes). The kit's SRAM LEFs carry antenna figures, so the
sign-off antenna check sees their pins as well.

6 Run 08
========

Run 08 was the whole sign-off run of ``make signoff`` with the BIST
power run and ``--record``, on the layout of run 07, on eight cores in
39 minutes (DRC 36 of them). It ends::

    SIGNOFF PASS newent_flc: 30 passed; not applicable: frozen, rebuilt, levels, record

================== =====================================================
Check              Result
================== =====================================================
slack              78 of 78: setup +0.330 ns, hold +0.096 ns
power, ir          106.2 mW (BIST window), 1.44% of the supply
coverage           lines 99.6%, branches 98.5%
mutants            28 of 30 and 18 of 20
drc, lvs           pass, 862 KLayout rules
goals              pass, storm 70.000 cycles per group
================== =====================================================

The four survivors are those of run 06, renumbered. The finalizer's
``parent_1`` survives although run resets now asserts rst_n at each of
the 607 cycles of a long label walk: without its asynchronous reset the
register still loads 0 at the first clock edge inside the reset, so the
mutant differs only for a reset with no clock edge, which the datasheet
does not allow. A copy of the RTL in which the register keeps its value
through the reset fails 40 of those offsets.

7 Not checked
=============

Run 07's record check failed, since every main figure moved with the
RTL; run 08 renews ``runs/signoff.csv``. The workload power given to
the IR check is run 07's sign-off figure, not measured again by the
project's own script.
