=========================================
Run 04: random start state of the flops
=========================================

1 Failure
=========

The testbench passed from a zero start but failed from a random one
(Verilator, ``+verilator+rand+reset+2 +verilator+seed+2``)::

  [5471.3 ns, cycle 656] CHECK FAILED: workload: output beat 1
      expected 0120000c8000000b3 got 0160000c800000000

The first group record carried count 0 and flag Z. In about a quarter
of the seeds the block gave no output at all.

2 Cause
=======

The BIST sequencer and its bus register are clocked through a clock
gate that opens only while a run is in progress. rst_n was low from
time 0, so no falling edge reached them, and the closed gate gave no
clock edge either. A bus register that started with ``enable`` at 1 held
every macro wrapper on its BIST port, so the sums read back zero. Every
register without a reset in the former and finalizer was read too; each
is used only behind a reset valid bit or count.

3 Fix and result
================

The gate is held open while the core reset is asserted (commit 26d0c58,
``gate_enable`` in the BIST unit). All nine runs were made from zero,
all-ones and five random starts, each before and after the fix.

======== ================
RTL      Runs passed
======== ================
Before   54 of 63
After    63 of 63
======== ================
