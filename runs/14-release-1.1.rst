==============================================
Run 14: release 1.1, clock power and area
==============================================

1 Causes
========

Release 1.0 (run 12) spent area and power that the function does not
need. Its layout, read again for this release, showed five causes.

* The tree builder put up to six ``sg13g2_buf_16`` behind each of the
  775 gate copies, 2,064 of them in all, even where a copy drove two
  flops. These buffers and the gates drew 6.6 of the 20.29 mW of clock
  power in the BIST window.
* Timing-driven global placement kept the buffers of its own
  rebuffering (11,395 at the end of placement, 9,462 at the end), and
  1,715 of them sat on the scan enable, 36 levels deep.
* The RESET_B pins of the 7,271 flops without reset and the SRAMs'
  mask pins hung on tie cells through 1,419 buffers, and an inverter
  repeated one tie net's constant.
* The flow timed the cells with the kit's Liberty files and sign-off
  with the platform's, whose pin capacitances differ. On the same
  layout the flow read func/slow setup 0.16 ns worse, so it bought
  repairs that sign-off did not need, and its last reading (+0.012 ns)
  was far from sign-off's (+0.178 ns).
* The idle gate copy came from the first scan stitch: a lockup latch
  hung on a gate's net, the gate copy step gave it a group and a copy of
  its own, and the second stitch replaced the latch, which left the copy
  with no load.

2 Fixes
=======

The fixes are in commits e4e27c9 to 14e6468. Each acts at its cause.

* Every stage of the flow, the clock report and the IR check read the
  platform's Liberty files.
* Placement runs timing-driven without keeping its rebuffering, and
  drops the synthesis buffers before repair, so repair puts in only the
  buffers that a limit or a path needs.
* Constant loads are grouped by place, eight to a tie cell (four along
  a macro edge, grouped by pin), and the scan enable gets a planned
  tree of 1,379 buffers in four levels, rebuilt after the gate copies.
  Both are kept from repair.
* Gate copies serve groups of at most eight flops within 200 um. Each
  copy drives its flops itself when its load is under 20 fF, and
  otherwise through one buffer sized by load. The tree builder builds
  only the quadrant trees. Lockup latches of the first stitch no longer
  get a copy, and the flow stops on a copy without a register.
* The trunk takes 900 um steps (3 buffers in place of 6), clock nets
  may route on Metal2 to Metal5, overloaded tree buffers get the trunk
  cell and light leaves ``buf_4``, gates move up the tree only while
  their flops stay within 0.08 ns of the register mean, and buffers left
  without a load are removed.
* After routing, the ECO stage recovers power on paths with slack, sizes
  the buffers behind gates by their routed slew and arrival, repairs
  setup to 0.3 ns and hold to 0.1 ns. A separate session times the
  result in all eight scenes on OpenRCX's extraction, scaled by corner
  as sign-off scales it (``make check-timing``).
* ``make idle-cells`` fails on a gate copy without a register, a
  repeater on a tie net and a repeater without a load. On run 12 it
  finds the idle copy and the inverter behind a tie cell.

Three attempts on the clock tree were judged at the tree stage or
after routing and left out. Quadrant parts, each with its own arm and
tree, padded every part to the slowest and reached 3.20 ns. Copies of
sixteen flops with two buffers each drew 15.76 mW of clock power in
BIST but left 0.86 ns of skew. Leaves limited to ``buf_4`` drew 16.15
mW but left 1.0 ns of skew. A trim of taps toward the register mean
at the tree stage moved the spread, but did not narrow it once the
layout was routed.

3 Run
=====

This run is a clean ``make signoff SIGNOFF_ARGS=--record`` in a fresh
clone of commit 14e6468 with an empty build folder, eight threads for
every layout stage. A first clean run of commit 65703b0, whose final
timing still read the router's extraction, built the same final DEF
byte for byte and also ended SIGNOFF PASS; its final timing read 0.210
ns of setup against sign-off's 0.283. With sign-off's own SPEF the same
timing session read sign-off's slack to 1 ps, so the difference was
the extraction, and commit 14e6468 has the final timing read OpenRCX's.
The whole run took 35 min 51 s and ended::

    SIGNOFF PASS newent_flc: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The lock check cannot run in a clone kept outside the working folder;
``signoff lock`` in the working folder passes. The 23 recorded figures
are in runs/signoff.csv, and an excerpt of the report in
signoff/reports/newent_flc-run14.txt. Every project check of make
signoff passed in the same run. Global route left 12 single
tracks over capacity along the west ends of the banks, and detailed
routing cleared them. The ECO stage logged::

    Before ECO: func     slow  setup  -0.0395  hold   0.2936  limits missed 0
    ECO clock: 5 buffers behind gates made larger for slew
    ECO clock: 411 buffers behind gates resized toward the register mean
    ECO power: 1414 instances changed
    ECO setup: 4 instances changed
    ECO hold: 75 instances changed
    ECO route: 0 router violations, 0 antenna nets

4 Before and after
==================

The table below compares run 12 with this run. Power and IR come from
the project's IR check at the typical corner, clock figures from its
clock check, slack from sign-off.

==================================== ================= =================
Figure                               Run 12            Run 14
==================================== ================= =================
Placed instances, fill excluded      54,023            51,681
Cell area, fill excluded             1,064,030 um2     986,328 um2
Logic                                26,864            27,450
Flops                                8,750             8,750
Clock gates                          775               896
Clock-tree buffers                   3,254, 116,102    2,006, 31,875 um2
                                     um2
Port buffers                         164               165
Scan enable buffers                  (in repair)       1,379, 13,775 um2
Hold cells                           1,498, 22,223 um2 2,285, 34,998 um2
Repair buffers                       11,443, 83,613    7,447, 56,735 um2
                                     um2
Tie cells                            1,268             1,294
Buffers on tie nets                  1,419             0
Gate copies without a register       1                 0
Clock power, BIST window             20.29 mW          16.55 mW
Clock power, event window            21.96 mW          16.98 mW
Clock power, group window            20.30 mW          16.53 mW
Total power, BIST window (peak)      81.56 mW          77.95 mW
Total power, event window            65.77 mW          60.57 mW
Total power, group window            69.77 mW          65.96 mW
Insertion, slow, every mode          2.544 to 2.980 ns 2.152 to 2.830 ns
Skew, slow, every mode               0.437 ns          0.678 ns
Insertion, fast, every mode          1.075 to 1.319 ns 0.886 to 1.201 ns
Skew, fast, every mode               0.245 ns          0.315 ns
Hold-cell share                      2.27%             3.68%
IR at 1.25 x peak, VDD and VSS       0.857%, 0.797%    0.809%, 0.750%
Die                                  2251.20 x 1500.66 2251.20 x 1500.66
                                     um                um
Wall-clock time of make signoff      41 min 6 s        35 min 51 s
==================================== ================= =================

Clock-tree buffers by cell are listed below.

============== ================ ================
Cell           Run 12           Run 14
============== ================ ================
sg13g2_buf_1   0                1
sg13g2_buf_2   89               480
sg13g2_buf_4   565              1,009
sg13g2_buf_8   498              484
sg13g2_buf_16  2,102            32
============== ================ ================

The clock reports give the same figures in func, bist, shift and
capture (8,710 sinks in func and bist, 8,783 with the TAP's flops in
shift and capture). The BIST window is still the peak of total power,
and the event window the peak of clock power.

Sign-off's worst slack in ns in each mode and corner is listed below
beside the flow's own final timing (``build/layout/final_timing.rpt``).
The two agree within 1 ps.

========= ======= ========== ========== ========== ========== ========== ==========
Mode      Corner  Setup 12   Setup 14   Setup 14   Hold 12    Hold 14    Hold 14
                  sign-off   sign-off   flow       sign-off   sign-off   flow
========= ======= ========== ========== ========== ========== ========== ==========
func      slow    +0.178     +0.283     +0.282     +0.284     +0.299     +0.299
func      fast    +2.972     +2.944     +2.944     +0.095     +0.101     +0.101
bist      slow    +0.178     +0.283     +0.282     +0.284     +0.299     +0.299
bist      fast    +2.972     +2.944     +2.944     +0.095     +0.101     +0.101
shift     slow    +9.741     +12.521    +12.521    +0.284     +0.299     +0.299
shift     fast    +12.922    +13.856    +13.857    +0.096     +0.101     +0.101
capture   slow    +8.992     +12.521    +12.521    +0.284     +0.299     +0.299
capture   fast    +12.922    +13.856    +13.857    +0.095     +0.101     +0.101
========= ======= ========== ========== ========== ========== ========== ==========

5 Views
=======

``make views`` and ``make views-readback`` ran in the same clone, in 26
s.
``make lef-dropin`` against the LEF of release 1.0 (built by ``make
views`` in the clean clone of run 12) found the outline, class, origin
and all 177 pins with their 187 shapes, supply taps included, equal::

    PASS lef_dropin: outline 2251.2 BY 1500.66, 177 pins and 187 pin shapes equal

The grid and taps were not changed by any commit of this release. The
read-back compared 865 port slacks in five views and flagged 11 above
50 ps: ``rst_n`` and ``trst_n`` as in release 1.0 (runs/13), and
``scan_in[0]`` in func at the three corners, by 0.645, 0.416 and 0.284
ns. Chain 0 now begins at a TAP flop, which the functional modes clock
from ``tck``, and the model leaves out ``tck``'s insertion delay on
that path, as it does for ``trst_n``.

6 Not met or not checked
========================

The clock power is 18 to 23% lower, not 25%, in each window; the cell
area is 6,328 um2 over 980,000; the placed instances are 51,681
against 46,000; and the skew is 0.678 ns against 0.5. Each stands in
signoff/pending with its best figure and cause. The ungated part of
the tree, which clocks 3,929 flops and 896 gate copies every cycle,
draws 13 mW of the clock power, and the fanout limit of 8 sets a floor
of about 2,250 scan enable buffers and tie cells. The skew depends on
the tree builder's quadrant trees, whose spread moved from 0.39 to 0.76
ns between candidates that differed only ahead of the tree. Current
density is still not judged.
