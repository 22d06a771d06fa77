=======================================
Run 10: post-route ECO stage
=======================================

1 Cause
=======

The flow ended at detailed routing. A miss found on the routed layout
could only be mended by running the flow again from an earlier stage,
and nothing timed the routed layout in all four modes before the
final database was written.

2 Fix
=====

The stage ``flow/eco.tcl`` now runs between routing and the final
database (``make finish``). It reads the routed database and its
extracted parasitics, times func, bist, shift and capture at the slow
and fast corners, each mode with constraints of its own (a second
read_sdc in one session adds to the constraints instead of replacing
them), and repairs slew, capacitance and fanout, setup and hold on all
eight scenes at once. Only new and resized cells are legalized, the
rest are locked; the nets whose pins changed are routed again, and the
stage fails after saving when the router leaves a violation. It prints
every inserted, resized or removed instance, or that there was no
change, and the worst slack of every scene before and after.

3 Demonstration
===============

The stage was run on run 09's routed database (flow of commit 71341ba)
with the hold margin widened from 0.05 to 0.10 ns through
ECO_HOLD_MARGIN. The layout meets 0.05 ns but not 0.10 ns, so every
scene missed the wider margin::

    [INFO RSZ-0046] Found 35 endpoints with hold violations.
    [INFO RSZ-0132] Resized 26 instances.
    [INFO RSZ-0032] Inserted 11 hold buffers.
    ECO placement: 60718 unchanged cells locked, 0 moved
    ECO route: 74 nets routed again
    ECO route: 0 router violations, 0 antenna nets

The worst slack, in ns, extracted before and after, is given below.

======== ====== ============ =========== =========== ==========
Mode     Corner Setup before Setup after Hold before Hold after
======== ====== ============ =========== =========== ==========
func     slow   0.3709       0.3709      0.0831      0.2215
func     fast   3.0410       3.0410      0.0625      0.1006
bist     slow   0.3709       0.3709      0.0831      0.2215
bist     fast   3.0410       3.0410      0.0625      0.1006
shift    slow   12.1722      12.1722     0.0830      0.2215
shift    fast   13.6759      13.6759     0.0626      0.1007
capture  slow   8.6177       8.6100      0.0830      0.2215
capture  fast   13.6759      13.6759     0.0625      0.1006
======== ====== ============ =========== =========== ==========

Eleven delay cells went in and 26 cells became delay cells, 230 um2 in
all. The run took 49 s on four threads. At the normal margins the same
database gave ``ECO: no change to the layout``, no net was routed again,
and its DEF equalled the routed one.

4 Not checked
=============

The repair takes one hold margin for every scene, so the wider margin
applied to every mode and corner, not to shift at the fast corner
alone. Changes are listed by repair step, not by the scene that caused
them. Sign-off was not run on the demonstration's database, which was
not kept. The stage's failure on a router violation has not been seen
to fire, since both routes ended clean.
