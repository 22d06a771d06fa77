=======================================
Run 11: clock gating of register banks
=======================================

1 Cause
=======

The requirement of full scan with clock gating was unmet: one gate, on
the BIST sequencer, clocked 36 of the 8,750 flops, and every register
with a load enable carried a feedback multiplexer. The RTL now gates 95
more banks through flc_clock_gate (datasheet section 9.5, commit
4fade0b), after the review entered as G1 to G5 in the review table.

2 Layout runs
=============

The first layout of the gated netlist (flow of commit 4fade0b with the
tree script of run 09) overflowed at global route by 54 tracks in the
15 um strip between the label column and the sums pair, which nets
between the logic west of the sums and north of them cross. The strip
is now 60 um, and global route then left 1 track over capacity.

That layout routed, but its clock missed both limits::

    FAIL clock func slow: clk insertion 4.193 ns over 3.000
    FAIL clock func slow: clk skew 2.317 ns over 0.700

A bank's flops follow the data and spread widely: the 64 word flops of
lane 0's first close entry lay over 1,100 x 900 um. One weak gate drove
them through a tree 1.2 to 1.5 ns deep, and the tree script, which moved
the BIST gate to an earlier tap, moved each gate to the nearest tap with
room, up to a millimetre of unbuffered wire away. Buffered taps did no
better at the tree stage (4.74 ns). Letting the tree builder balance the
gates (gated trees first, then the quadrant trees) gave 0.64 ns of skew
but 3.68 ns of insertion, since each call of the builder balances every
tree against its slowest, and a few gates of scattered flops were 0.9 ns
deep.

The fix, commit 1522987, copies each gate once for every group of its
flops that spans at most 300 um and holds at most 16 flops, at the
group's middle and before the last stitch (679 copies of 96 gates), and
builds the gated trees in classes of like size before the quadrant
trees. Estimated at the tree stage, insertion went from 3.49 to 3.09 ns
as the groups shrank, and routed it was 2.77 ns at nominal capacitance.
Run 12 measures it as sign-off scales the slow corner.

3 Before and after
==================

The table below compares run 09 (before gating) with the signed-off
layout of run 12 (commit 42ad80c), which adds to this run's flow the
extraction and clock fixes of that record. Power is from the project's
IR check on the final netlist at the typical corner; the workload's
event and group windows of run 09 were simulated again on its netlist.

==================================== ================= =================
Figure                               Run 09            Run 12
==================================== ================= =================
Synthesized cells                    48,246            38,579
Synthesized cell area                784,690 um2       704,003 um2
Flops                                8,750             8,750
Clock gates (with layout copies)     1                 96 (775)
Flops behind a gate                  36 (0.4%)         4,821 (55.1%)
Die                                  2302.08 x 1534.68 2251.20 x 1500.66
Placed cells (fill excluded)         60,744            54,023
Cell area in the layout              1,035,005 um2     1,064,030 um2
Clock network, BIST                  24.59 mW          20.29 mW
Total, BIST                          108.87 mW         81.56 mW
Clock network, workload events       24.49 mW          21.96 mW
Total, workload events               88.17 mW          65.77 mW
Clock network, workload groups       24.49 mW          20.30 mW
Total, workload groups               94.62 mW          69.77 mW
Setup, hold at sign-off              +0.327, +0.073 ns +0.178, +0.095 ns
Insertion delay, slow corner         2.46 ns           2.98 ns
Skew, slow corner                    0.42 ns           0.44 ns
Insertion delay, skew, fast corner   n/r               1.32, 0.25 ns
==================================== ================= =================

BIST stays the peak draw. Most of the saving is the flops' own clock
power, which falls from about 44 to 22 mW; the clock network itself
falls less, because the 775 gated trees add 2,232 buffers (section 5).
The insertion delay rises by 0.5 ns, the time behind the gates, and
leaves 20 ps to the limit.

4 Sign-off
==========

The sign-off figures are those of the clean run of the record Run 12:
sign-off of the gated block.

5 Instances by class
====================

make cell-classes on the final DEF of run 12 gives the classes below;
fill is left out.

==================== ========= ============ =======
Class                Instances Area (um2)   Share
==================== ========= ============ =======
Logic                26,864    251,075      23.60%
Flops                8,750     556,056      52.26%
Lockup latches       5         145          0.01%
Clock gates          775       23,905       2.25%
Clock-tree buffers   3,254     116,102      10.91%
Port buffers         164       1,698        0.16%
Hold cells           1,498     22,223       2.09%
Repair buffers       11,443    83,613       7.86%
Tie cells            1,268     9,203        0.86%
Antenna diodes       2         11           0.00%
==================== ========= ============ =======

Two classes are large. The clock-tree buffers are 2,232 in the gated
trees, where the tree builder puts a strong buffer (sg13g2_buf_16, 2,080
of them) behind each gate even for two flops, and 1,022 in the quadrant
trees; limiting the gated trees to smaller buffers left the builder's
choice unchanged, and fewer, larger groups (400 um, 32 flops) cut 270
buffers but brought insertion back to 3.32 ns at the tree stage, so the
split stands. The repair buffers come mostly from timing-driven global
placement (about 5,100 buffers and 4,500 inverters named rebuffer). Traced on
run 09's layout, about 1,400 of those buffered the one tie-high net
that holds RESET_B of the 7,273 flops without reset, and 1,500 the scan
enable; they were not traced again here. A tie cell for each group of
flops would trade those buffers for tie cells of about the same area,
so neither class is changed in this run.
