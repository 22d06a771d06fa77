==========================================
Run 01: lane count from trial synthesis
==========================================

1 Question
==========

The plan estimates about 31,000 cells with eight lanes and accepts six
to nine lanes after trial synthesis. Synthesis ran flat at 8.333 ns on
the slow corner for each lane count, on two versions of the RTL.

2 Results
=========

The cell counts below exclude the SRAM macros. The first columns come
from the RTL of commit 498e816, the last from commit 59dcbfb, after the
register cuts of run 03.

====== ========== ============ ========== ============ =========== ============
LANES  Cells      Area (um2)   Flops      Cells        Area (um2)  Flops
       (498e816)  (498e816)    (498e816)  (59dcbfb)    (59dcbfb)   (59dcbfb)
====== ========== ============ ========== ============ =========== ============
6      44,221     718,180      7,919      42,098       n/r         7,410
7      46,844     756,689      8,287      n/r          n/r         n/r
8      49,778     798,974      8,655      47,580       n/r         8,136
9      52,691     840,983      9,023      n/r          n/r         n/r
====== ========== ============ ========== ============ =========== ============

Each lane costs about 2,900 cells. Eight lanes with the closer's
two-entry queues of commit 361bec1 gave 55,296 cells and 9,875 flops.
"n/r" marks counts that were not run.

3 Decision
==========

No lane count reaches 31,000. Six lanes come nearest and were chosen,
which leaves 13 macros and 384 open flashes. The rest of the gap is in
the former (2,540 flops), the finalizer and the scan flops that every
register becomes, and is listed as open in the README. Nothing was cut
from the function to reach a count.
