=============================
Newent-FLC integration notes
=============================

1 Block
=======

Newent-FLC is delivered as a hard macro with its own supply grid. The
chip places two instances, one for each imager, each with its own
stream connections, TAP position in the chip's TAP chain, scan chains
and clock branch. The datasheet (Newent-FLC lightning clusterer:
datasheet) gives the function and the port behaviour.

2 Pins
======

Signals use Metal1 to Metal5. Pins sit on the edges listed below.

================================= ============ ==========================================
Pins                              Edge         Note
================================= ============ ==========================================
clk                               South        Next to the south-west corner, beside the
                                               chip's clock generator
rst_n                             South
s_axis_tdata, tvalid, tready      West         Middle of the edge
m_axis_tdata, tvalid, tlast,      East         In line with the output logic
tready
tck, trst_n, tms, tdi, tdo,       South
tdo_en
scan_mode, scan_en, scan_in,      South
scan_out
================================= ============ ==========================================

3 Supply
========

The block's supply pins are six TopMetal1 taps for each rail, three on
the north edge and three on the south edge, under the chip's TopMetal2
rings. The grid inside uses Metal5 and TopMetal1. TopMetal2 is the
chip's; the block draws nothing on it. The static IR drop limit of the
specification is 2% per rail at 1.25 times peak draw; since the drops
of chip and block add, the chip's ring and taps must leave the block
its share.

The peak draw is that of BIST on all macros at once. The figures below
come from the final layout, at the typical corner, fed at the block's
own taps.

========================= ============ ==================================
Quantity                  Value        Source
========================= ============ ==================================
Power, sustained workload 91.2 mW      ``make ir-peak``, run 09
Power, BIST (peak)        107.7 mW     sign-off, run 09
Drop at the peak          0.81%        sign-off, run 09
Drop at 1.25 x the peak   1.03% VDD,   ``make ir-peak``, run 09
                          0.96% VSS
========================= ============ ==================================

At 1.25 times the peak the block leaves 0.97% of the supply (11.7 mV)
on VDD to the chip's rings and taps.

4 Clocking
==========

``clk`` is 120 MHz in functional and BIST operation and 25 MHz in scan
shift and capture. ``tck`` runs at up to 20 MHz, asynchronous to
``clk``. In scan mode the TAP is clocked from ``clk`` through an internal
multiplexer, so ``tck`` needs no scan clock.

TDO and TDO enable are launched on the rising edge of ``tck`` and are
meant to be captured by the chip's TAP chain on the next rising edge.
For IEEE 1149.1 at the package pins, the chip's TDO pad stage must
retime TDO and its enable to the falling edge of TCK.

5 Resets
========

``trst_n`` must be asserted at power-up. The BIST request and the
core's BIST done are cleared only by it, so an undriven TAP reset can
leave a random request that starts a BIST run once ``rst_n`` ends. Both
resets are asserted asynchronously; the datasheet gives their minimum
lengths.

6 Timing budgets
================

The port budgets below are those the block is closed to. Delays count
from the mean clock arrival at the block's port registers.

========================= ================== ==========================
Ports                     Outside the block  Clock
========================= ================== ==========================
s_axis_*, m_axis_*        3.75 ns in,        clk
                          3.35 ns out
tms, tdi, tdo, tdo_en     25 ns              tck; clk in scan modes
scan_*                    20 ns              clk at 40 ns, scan modes
========================= ================== ==========================

7 Views
=======

The hand-off views are built by ``make views`` from the routed
database: GDS, LEF abstract, Liberty for the slow, typical and fast
corners (each written in a session of its own, from constraints without
the board's driving cell), netlist, SPEF, the functional SDC and the
scan-chain description. The constraints of the other modes are those of
the project's constraint files.
