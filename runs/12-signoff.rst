==========================================
Run 12: sign-off of the gated block
==========================================

1 Cause
=======

The first quick sign-off of the gated layout (timing, electrical and
clocks only) failed one path by 1 ps::

    fail setup/func/slow_1p08V_125C: -0.001371 ns (at least 0),
    u_matcher.g_lane[4].u_lane.u_bank.expect_2$_DFF_PN0_/Q to
    u_matcher.g_lane[4].u_lane.u_bank.bist_fail$_DFFE_PN0P_/D

The flow read +0.55 ns on the same path. Sign-off extracts the layout
with OpenRCX, keeps the technology LEF's via resistances (20 ohm where
the platform's set_layer_rc gives 2) and times the slow corner with its
SPEF's capacitance unit at 1.12 pF and the fast corner at 0.88 pF. The
flow extracted with the router's own engine at nominal capacitance. On
the failing path a buf_1 drove 208 fF in sign-off against 182 fF in the
flow.

2 Fix
=====

Commit 3b23612 extracts the routed layout in OpenROAD as sign-off does
and has the ECO stage read it scaled by corner; every extraction of the
flow and the clock report takes the LEF's via resistances, and commit
42ad80c has the clock report scale each corner's capacitance too. The
clock then measured 3.004 ns of insertion against 3.0, and a pass that
moves a gate up its quadrant tree when its flops come more than 0.05 ns
after the register mean brought it to 2.980 ns (ten gates moved).

This run is a clean ``make signoff SIGNOFF_ARGS=--record`` in a fresh
clone of commit 42ad80c with an empty build folder, eight threads for
every layout stage. Its final DEF equals the one the same commit gave in
the working folder, byte for byte. The ECO stage found the slow corner
in func and bist 0.108 ns short and mended it with two cells::

    Before ECO: func     slow  setup  -0.1081  hold   0.2721  limits missed 0
    ECO setup: 2 instances changed
    ECO route: 4 nets routed again
    ECO route: 0 router violations, 0 antenna nets
    After ECO: func     slow  setup   0.0123  hold   0.2721  limits missed 0

3 Results
=========

The stages gave the figures below.

=============================== ==========================================
Stage or check                  Result
=============================== ==========================================
Floorplan                       die 2251.20 x 1500.66 um, 51.68% at start
Placement                       +0.27 ns, 679 gate copies, 5 lockup latches
Global route                    -0.42 ns, 6 tracks over capacity
Routing, ECO                    +0.012 ns setup, +0.087 ns hold (flow)
Clock, slow corner              2.544 to 2.980 ns, skew 0.437 ns
Clock, fast corner              1.075 to 1.319 ns, skew 0.245 ns
Hold cells                      2.27% of cell area
Scan                            16 chains, 546 to 547, longest hop 108.2 um
Scan shift, placed and final    16 of 16 chains each
Reset check                     pass
IR at 1.25 x peak (BIST)        0.857% VDD, 0.797% VSS
BIST fail bits, final netlist   13 of 13 macros
Lane write checker              12 of 12 runs
Sign-off, setup, all modes      +0.178 ns (func and bist, slow corner)
Sign-off, hold, all modes       +0.095 ns (fast corner)
Sign-off, power and IR          80.68 mW at the BIST peak, 0.68% drop
Sign-off, DRC and LVS           0 violations, LVS clean
Sign-off, coverage and mutants  99.6% lines, 98.4% branches; 28 of 30
                                and 18 of 20 mutants caught
=============================== ==========================================

Sign-off times each gate's enable at its GATE pin against the gate's
own clock among its setup and hold endpoints. Read with sign-off's
parasitics in the router's timer, the worst of these in func are +0.97
ns of setup at the slow corner (lane 2's match gate) and +0.15 ns of
hold at the fast corner (a copy of the closer's word gate).

The whole run took 41 min 6 s; DRC with the extra rules ended last
(2,014 s). Sign-off ended::

    SIGNOFF PASS newent_flc: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The lock check cannot run in a clone kept outside the working folder;
``signoff lock`` in the working folder passes on the same limits file.
The 23 recorded figures are in runs/signoff.csv, and an excerpt of the
report in signoff/reports/newent_flc-run12.txt. The same commit passed
CI on a clean clone in 7 min 27 s.

4 Not checked
=============

One clock gate copy, ``u_finalizer.u_child_clock_gate.u_cell_copy20``,
is left with no flop after placement; the cause was not found. Removing
it in the placement stage moved the tree and put the insertion delay at
3.075 ns, so the signed-off layout keeps it. The insertion delay has 20
ps of margin at the slow corner, and the flow's own setup slack after
the ECO is 12 ps.
