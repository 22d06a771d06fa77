=============================
Newent-FLC integration notes
=============================

1 Block
=======

Newent-FLC is a hard macro in IHP SG13G2 with its own supply grid, top
module ``newent_flc`` and an outline of 2251.20 x 1500.66 um. It holds
13 SRAM macros, runs from one clock of 120 MHz and carries an IEEE
1149.1 TAP for memory BIST. The chip places two instances, one for each
imager. Each instance has its own stream connections, clock branch,
position in the chip's TAP chain and scan chains. The function and the
port behaviour are given in the datasheet (Newent-FLC lightning
clusterer: datasheet, sections 2 to 5). The eight-lane block
``newent_flc8``, built from the same sources, is a block of its own with
the same interface; section 10 gives what differs.

2 Pins
======

Signal pins are on Metal3 on the west and east edges and on Metal2 on
the south edge. The north edge carries only supply taps. The abstract
blocks Metal1 to TopMetal1 over the whole die, and the chip can route
over the block only on TopMetal2. The pin groups are placed as listed
below.

================================== ====== ========= ==========================================
Pins                               Side   Layer     Position
================================== ====== ========= ==========================================
clk                                South  Metal2    Westmost pin, 20 um east of the core's
                                                    west edge, at the south-west corner
rst_n                              South  Metal2    West half of the edge, east of clk
tck, trst_n, tms, tdi, tdo,        South  Metal2    West half of the edge, east of clk
tdo_en
scan_mode, scan_en, scan_in[15:0], South  Metal2    West half of the edge, east of clk
scan_out[15:0]
s_axis_tdata[63:0], s_axis_tvalid, West   Metal3    Within 240 um about the middle of the
s_axis_tready                                       edge
m_axis_tdata[63:0], m_axis_tvalid, East   Metal3    In the egress corridor between two pairs
m_axis_tlast, m_axis_tready                         of flash banks
VDD, VSS                           North  TopMetal1 Three taps per rail (section 3)
VDD, VSS                           South  TopMetal1 Three taps per rail (section 3)
================================== ====== ========= ==========================================

The south pins are kept out of the first 40 um of the core, which is
left to the clock.

3 Supply
========

Each rail enters through six TopMetal1 taps, three on the north edge
and three on the south edge, each 10 um wide and 6 um deep at the end
of a TopMetal1 strap. The taps are meant to sit under the chip's
TopMetal2 rings, and the block draws nothing on TopMetal2. Inside, the
grid has TopMetal1 straps of 10.0 um at a pitch of 60 um, Metal5 straps
of 2.0 um at a pitch of 60.48 um and Metal4 straps under the TopMetal1
straps that join the Metal1 rails. A Metal5 grid of 2.0 um at a pitch of
20 um crosses the SRAMs' supply pins (datasheet, section 9.3).

BIST tests all 13 macros at once and is the peak draw. The power below
comes from the project's IR check on the final netlist of run 15 (Run
15: release 1.2, the eight-lane block beside) at the typical corner
(1.20 V, 25 C). Each current is the power divided by 1.20 V.

=============================== ========== ==========
Activity                        Power      Current
=============================== ========== ==========
Workload, event window          60.87 mW   50.7 mA
Workload, group window          66.31 mW   55.3 mA
BIST (peak)                     78.10 mW   65.1 mA
1.25 x the peak                 97.63 mW   81.4 mA
=============================== ========== ==========

The static IR drop limit of the specification is 2% of the supply
(24 mV) per rail at 1.25 times the peak draw. The drops of chip and
block add, so the chip's rings and taps have 2% minus the block's
share. The block's drops below were solved by the same check
with each rail fed at its own six taps. The grid is resistive, and a
drop at 1.25 times the peak is 1.25 times that at the peak.

=================================== =================== ===================
Quantity                            VDD                 VSS
=================================== =================== ===================
Block drop at the peak              7.82 mV             7.24 mV
Block drop at 1.25 x the peak       9.78 mV (0.815%)    9.05 mV (0.754%)
Left to the chip at 1.25 x the peak 14.22 mV (1.185%)   14.95 mV (1.246%)
=================================== =================== ===================

4 Clocking
==========

``clk`` runs at 120 MHz (8.333 ns) in functional and BIST operation and
at 25 MHz (40 ns) in scan shift and capture. ``tck`` runs at up to
20 MHz and is asynchronous to ``clk``. Control signals cross between the
two through two-flop synchronizers inside the block, and the fail bits
are sampled only after the synchronized done. In the test modes the
TAP is clocked from ``clk`` through an internal multiplexer, and
``tck`` has no sinks.

The ``clk`` pin is at the south-west corner. A trunk of three buffers
carries the clock to a root near the centre of the register mass, from
which four branches serve the quadrants (datasheet, section 9.4). The
insertion delay of each clock, from its pin to the registers, is listed
below for the chip's clock balancing.

=========== ======== ============ ============ ============ ==========
Mode        Corner   Earliest     Latest       Mean         Skew
=========== ======== ============ ============ ============ ==========
func, bist  slow     2.343 ns     2.641 ns     2.480 ns     0.297 ns
func, bist  fast     0.964 ns     1.102 ns     1.024 ns     0.138 ns
shift,      slow     2.343 ns     2.641 ns     2.480 ns     0.297 ns
capture
shift,      fast     0.964 ns     1.102 ns     1.024 ns     0.138 ns
capture
=========== ======== ============ ============ ============ ==========

The figures are those of the project's clock check on the final layout
of run 15, over all clk sinks (8,710 in func and bist, 8,783 with the
TAP's flops in shift and capture), macro clock pins included, with the
corner's capacitance scaled as sign-off scales it. ``tck`` reaches the
TAP's 72 flops in 0.72 to 0.73 ns at the slow corner in the functional
modes.

Of the 8,750 flops, 4,821 take their clock through one of 96
latch-based clock gates of the kit, which the layout copies into 896
gates next to their flops. Each gate opens on its bank's load condition
or on ``scan_en``. In shift, ``scan_en`` is 1 and holds every gate
open, and every flop shifts on each rising edge of ``clk``. In capture,
``scan_en`` is 0 and every gate follows its own enable, which capture
patterns therefore exercise.

``tdo`` and ``tdo_en`` are launched on the rising edge of ``tck`` and
are meant to be captured by the chip's TAP chain on the next rising
edge. For IEEE 1149.1 at the package pins, the chip's TDO pad stage
must retime ``tdo`` and ``tdo_en`` to the falling edge of TCK.

5 Resets
========

Both resets are active low and asserted asynchronously. ``rst_n`` is released
through a synchronizer in functional and BIST operation. In the test
modes both resets come from ``rst_n``. Each reset alone has the minimum
length and effect listed below (datasheet, section 6).

======== ===================== ================================================
Reset    Minimum length        Effect
======== ===================== ================================================
rst_n    4 periods of clk      Clears the core, the configuration (to its
                               reset values), the BIST sequencer and the
                               egress. The TAP and a pending BIST request are
                               kept.
trst_n   2 periods of tck      Takes the TAP to Test-Logic-Reset with IDCODE
                               selected and clears the BIST request and its
                               results. The core is kept, and a BIST run in
                               progress completes.
======== ===================== ================================================

``trst_n`` must be asserted at power-up. The BIST request and the
results held in the TAP are cleared by ``trst_n`` alone, and an
undriven TAP reset can leave a random request that starts a BIST run
once ``rst_n`` ends. ``s_axis_tready`` rises within 8 cycles of ``clk``
after ``rst_n`` rises, or after the BIST run when a request is pending.

6 Timing views
==============

The hand-off views are written from the routed block. Each Liberty model
is written in a session of its own with one corner loaded, from the
mode's constraints without ``set_driving_cell``, to keep the board's
driver out of the model's arcs. The SDC files hold each mode's
constraints as the block was closed to them, driving cell included. The
files and what each one models are listed below.

=============================== ================================================
File                            Content
=============================== ================================================
newent_flc.gds                  Layout
newent_flc.lef                  Abstract with pins, supply taps and blockages
newent_flc.v                    Final netlist with scan
newent_flc_func_slow.lib        func, slow corner (1.08 V, 125 C)
newent_flc_func_typ.lib         func, typical corner (1.20 V, 25 C)
newent_flc_func_fast.lib        func, fast corner (1.32 V, -40 C, SRAMs at
                                -55 C)
newent_flc_shift_slow.lib       shift, slow corner
newent_flc_shift_fast.lib       shift, fast corner
newent_flc_func.sdc             func, clk 8.333 ns and tck 50 ns
newent_flc_bist.sdc             bist, the same constraints as func
newent_flc_shift.sdc            shift, clk 40 ns
newent_flc_capture.sdc          capture, clk 40 ns
newent_flc.spef                 Parasitics from the kit's pattern rules, read by
                                every model and by sign-off
newent_flc_min.spef,            Parasitics from the kit's min, nom and max
newent_flc_nom.spef,            corner files, with about 2.5 times the
newent_flc_max.spef             capacitance. The block was not closed against
                                them.
newent_flc_scan.stil            Scan chains as STIL ScanStructures (section 7)
newent_flc_scan.txt             Scan chains as a plain table (section 7)
=============================== ================================================

The func models also serve the bist mode, whose constraints are those
of func. There is no model of the capture mode, and the shift
mode has none at the typical corner.

The port budgets of the block are listed below. Each delay outside the
block counts from the mean arrival of the clock at the block's port
registers, and every minimum delay is 0. The SDC files name that
reference register. Inputs are driven by sg13g2_buf_4 and outputs are
loaded with 0.020 pF.

=============================== ============== ============== ========= =========
Ports                           Modes          Clock          Input     Output
=============================== ============== ============== ========= =========
s_axis_*, m_axis_*              All            clk            3.75 ns   3.35 ns
tms, tdi, tdo, tdo_en           func, bist     tck, 50 ns     25 ns     25 ns
tms, tdi, tdo, tdo_en           shift, capture clk, 40 ns     25 ns     25 ns
scan_mode, scan_en, scan_in,    shift, capture clk, 40 ns     20 ns     20 ns
scan_out
scan_in, scan_out               func, bist     clk, 8.333 ns  3.75 ns   3.35 ns
=============================== ============== ============== ========= =========

In func and bist, ``rst_n`` and ``trst_n`` are bounded to 8.333 ns and
the crossings between ``tck`` and ``clk`` to one ``clk`` period. In
shift and capture, ``rst_n`` is bounded to 40 ns. Each bound is a
``set_max_delay -ignore_clock_latency``.

A timing model counts the insertion delay of the capturing clock into
each input check, where these bounds leave it out. After each model is
written, the checks that such a bound governs are therefore raised to
the block's own check at zero transition plus 0.010 ns, and no longer
depend on the transition of the clock at its pin. They are the checks
of ``rst_n`` and ``trst_n`` and, in func and bist, that of
``scan_in[0]`` of ``newent_flc``, whose chain begins at a TAP flop that
``tck`` clocks in those modes. Against the block's SDC each of these
checks is pessimistic by the 0.010 ns. Against timing that counts the
insertion delay, as an ordinary synchronous input is timed, each is
stricter than the model as written by the amount listed below in ns,
the larger of a rising and a falling input.

============ ============ ======= ======= ======= ======= =======
Block        Port         Model   Clock   Slow    Typical Fast
============ ============ ======= ======= ======= ======= =======
newent_flc   rst_n        func    clk     2.112   1.403   1.002
newent_flc   trst_n       func    clk     2.086   1.358   0.946
newent_flc   trst_n       func    tck     0.655   0.426   0.294
newent_flc   scan_in[0]   func    tck     0.656   0.427   0.295
newent_flc   rst_n        shift   clk     2.037   n/a     0.925
newent_flc8  rst_n        func    clk     1.891   1.250   0.884
newent_flc8  trst_n       func    clk     1.879   1.252   0.893
newent_flc8  trst_n       func    tck     0.672   0.433   0.301
newent_flc8  rst_n        shift   clk     1.972   n/a     0.912
============ ============ ======= ======= ======= ======= =======

The same bounds also end at an input of the reset bypass multiplexers,
which has no clock, so a model holds no check for it. In every model of
both blocks these ends have more slack than the registers, and the
registers' checks bound the pins.


7 Scan
======

The block has 16 scan chains of 546 to 547 flops, 8,750 flops in all.
Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]`` and shifts on
the rising edge of ``clk``. A chain passes a lockup latch where it
leaves a clock branch, and the block holds 5 lockup latches.
A lockup latch adds no shift cycle. Every ``scan_out`` is the AND of its
chain's last flop and ``scan_mode`` and reads 0 outside the test
modes.

The test-mode pins are set in each mode as listed below (datasheet,
section 8).

======== ========= ======= ==================================================
Mode     scan_mode scan_en Use
======== ========= ======= ==================================================
func     0         0       Normal operation, BIST idle
bist     0         0       Memory BIST running
shift    1         1       Chains shift at 25 MHz with every clock gate open
capture  1         0       Capture at 25 MHz, clock gates on their enables
======== ========= ======= ==================================================

Two files describe the chains. ``newent_flc_scan.stil`` gives them as
STIL ScanStructures, with the length, the scan ports, the inversion and
the master clock of each chain and its scan cells in shift order.
``newent_flc_scan.txt`` gives the same chains as a plain table, with
every flop and lockup latch, its master, its clock edge and whether the
hop into it inverts. Both are written from the final netlist, and every
hop is followed again through it.

8 BIST through the TAP
======================

The TAP has a 4-bit instruction register, and Capture-IR loads 0101.
Its instructions are listed below (datasheet, section 7.1). Codes not
listed select BYPASS.

==== =========== ====== ====================================================
IR   Instruction Length Register
==== =========== ====== ====================================================
0001 IDCODE      32     0x10F1C001 up to release 1.2 and 0x20F1C001 from
                        release 1.3, loaded on Test-Logic-Reset
1000 BIST_CTRL   1      Starts a run on Update-DR with 1, captures the request
1001 BIST_STATUS 19     Read-only status below
1111 BYPASS      1      Captures 0
==== =========== ====== ====================================================

A run is started and read with the steps below.

===== ===================================================================
Step  Action
===== ===================================================================
1     Shift 1000 into IR and pass Update-IR
2     Shift 1 into BIST_CTRL and pass Update-DR
3     Shift 1001 into IR and pass Update-IR
4     Read BIST_STATUS until its state reads 3 (done)
5     Read the fail bits in BIST_STATUS bits 18:4
===== ===================================================================

The request is raised on the rising edge of ``tck`` that leaves
Update-DR and is held until the core's done returns. A read of BIST_CTRL
captures the held request and shows whether a run is still pending.
The BIST_STATUS register is laid out as below.

====== ===========================================================
Bits   Field
====== ===========================================================
1:0    State: 0 idle, 1 waiting, 2 running, 3 done
2      Core in reset
3      Some macro failed (valid in state done)
18:4   Fail bit of each macro (valid in state done)
====== ===========================================================

The fail bits follow the macro order of the datasheet (section 7.3).
Bits 17 and 18 belong to the flash banks of lanes 6 and 7, which are
not built, and read 0.

After the request the core waits until no frame is open, every earlier
frame has been matched and every open flash has been closed and sent as
a flash record with reason 3. ``s_axis_tready`` is low from then until
the run ends. The wait depends on the traffic. The run itself takes
about 10,300 cycles of ``clk`` (datasheet, section 7.2), about 86 us at
120 MHz.

After the run the flash table and the label state are empty, and the
configuration and the frame times are kept. One restart record (type 5)
leaves ahead of every later record. Its bit 15 is set when some macro
failed, and bits 14:0 carry the fail bit of each macro. A run that ends
while the previous restart record is still pending merges with it, and
the record carries the OR of their fail bits.

The TAP works while ``rst_n`` is low. BIST_STATUS then shows the core in
reset, and a start written then is served once the reset ends. A run
cut short by ``rst_n`` starts again from the beginning once the reset
ends. ``trst_n`` during a run lets it complete, and BIST_STATUS reads
idle afterwards because its results are lost.

9 Known limits and open items
=============================

Release 1.2 signs off both blocks (run 15). The items below remain
open or limit their use, each with its reason.

* The IR drop above is solved for the block alone, fed at its own taps.
  The grid's current density was not judged up to release 1.3; release
  1.4 judges it (section 12.1).
* Four mutants of the RTL survive the testbench; each is equivalent
  under the inputs that the datasheet allows (README, section 4).
* The SPEFs of the kit's three corner files carry about 2.5 times the
  capacitance that the block was closed and signed off with; the block
  was not closed against them.
* In the speed grade (section 13), two of the seven 512-word macros
  stand just outside their clock window of 0.20 to 0.30 ns before the
  register mean (the parent table 0.318 ns, the low sums 0.190 ns);
  their paths keep positive slack in sign-off, and the window stays
  open (README, section 4).

10 Eight-lane block newent_flc8
===============================

``newent_flc8`` is the eight-lane configuration of the same design, a
hard macro of its own with top module and cell name ``newent_flc8``, so
that a chip cannot mix the two blocks. Its ports, their names, sides,
layers and order, its clocks, modes, resets, TAP, BIST sequence, scan
interface and timing budgets are those of ``newent_flc`` (sections 2
and 4 to 8). It holds 15 SRAM macros and 512 open flashes, and its
BIST fail vector has a bit for every macro (datasheet, section 7.3).
What differs is listed below.

==================================== ======================= =======================
Quantity                             newent_flc              newent_flc8
==================================== ======================= =======================
Outline                              2251.20 x 1500.66 um    2387.04 x 1591.38 um
Macros, open flashes                 13, 384                 15, 512
clk pin, from the south-west corner  30.2 um                 30.2 um
s_axis pins, along the west edge     630.4 to 869.8 um                675.8 to 757.3 um
m_axis pins, along the east edge     435.5 to 491.0 um                458.2 to 513.7 um
VDD taps, x on both edges            357.1, 1137.1, 1857.1   417.1, 1197.1, 1977.1
VSS taps, x on both edges            387.1, 1107.1, 1887.1   387.1, 1167.1, 2007.1
Scan chains                          16 of 546 to 547 flops  16 of 620 flops
Flops                                8,750                   9,920
==================================== ======================= =======================

The taps stand at about a sixth, a half and five sixths of the width,
on the TopMetal1 straps nearest those points, as on ``newent_flc``;
each is 10 um wide and 6 um deep.

The insertion delay of ``clk`` in ``newent_flc8`` is listed below, from
the project's clock check on the final layout of run 15 over all 9,885
sinks (9,957 in shift and capture), macro clock pins included.

=========== ======== ============ ============ ============ ==========
Mode        Corner   Earliest     Latest       Mean         Skew
=========== ======== ============ ============ ============ ==========
func, bist  slow     2.134 ns     2.497 ns     2.336 ns     0.363 ns
func, bist  fast     0.881 ns     1.066 ns     0.986 ns     0.184 ns
shift,      slow     2.134 ns     2.497 ns     2.335 ns     0.363 ns
capture
shift,      fast     0.881 ns     1.066 ns     0.986 ns     0.184 ns
capture
=========== ======== ============ ============ ============ ==========

BIST on all 15 macros is the peak draw of ``newent_flc8`` too. The
power below comes from the project's IR check on its final netlist of
run 15 at the typical corner, and each current is the power divided by
1.20 V.

=============================== ========== ==========
Activity                        Power      Current
=============================== ========== ==========
Workload, event window          70.11 mW   58.4 mA
Workload, group window          79.74 mW   66.5 mA
BIST (peak)                     85.98 mW   71.7 mA
1.25 x the peak                 107.47 mW  89.6 mA
=============================== ========== ==========

The block's own drops, solved with each rail fed at its six taps, are
listed below.

=================================== =================== ===================
Quantity                            VDD                 VSS
=================================== =================== ===================
Block drop at the peak              7.66 mV             6.92 mV
Block drop at 1.25 x the peak       9.57 mV (0.798%)    8.65 mV (0.721%)
Left to the chip at 1.25 x the peak 14.43 mV (1.202%)   15.35 mV (1.279%)
=================================== =================== ===================

The hand-off views of ``newent_flc8`` carry the names of section 6 with
``newent_flc8`` in place of ``newent_flc`` (``newent_flc8.gds``,
``newent_flc8_func_slow.lib`` and so on), and are built by ``make views
BLOCK=newent_flc8``.

11 Release 1.3
==============

Release 1.3 is ECO 1 (minimum group size, datasheet section 5.5) made on
the routed layouts of release 1.2 of both blocks. The outline, every
pin, its shape, layer and order, the supply taps, the macros and the
placement of every cell of release 1.2 are unchanged, so the LEF of
each block is a drop-in for release 1.2's (the project's LEF comparison
passes on both). The timing budgets and constraints of sections 4 to 6
are unchanged. What changes for the chip is listed below.

============================= ================================================
Item                          Release 1.3
============================= ================================================
IDCODE                        0x20F1C001 (version field 2)
Configuration beat            Bits 15:10 carry the minimum group size
Group record                  Flag F in bit 55
Flops                         8,757 and 9,927 (7 new in each block)
Scan chains                   16 of 547 to 548 flops, and 16 of 620 to 621,
                              issued again as STIL and chain table
GDS, netlist, SPEF, Liberty   New, from the ECO's layouts
============================= ================================================

The insertion delay of ``clk`` after the ECO is listed below, from the
project's clock check on each ECO's final layout (run 16). The seven
new flops of each block are clocked through gate copies of their own.

============== =========== ======== ============ ============ ============ ==========
Block          Mode        Corner   Earliest     Latest       Mean         Skew
============== =========== ======== ============ ============ ============ ==========
newent_flc     all four    slow     2.344 ns     2.680 ns     2.482 ns     0.336 ns
newent_flc     all four    fast     0.965 ns     1.102 ns     1.025 ns     0.136 ns
newent_flc8    all four    slow     2.138 ns     2.507 ns     2.338 ns     0.369 ns
newent_flc8    all four    fast     0.883 ns     1.069 ns     0.987 ns     0.186 ns
============== =========== ======== ============ ============ ============ ==========

Against release 1.2, 41 of 8,783 existing clock sinks of ``newent_flc``
and 24 of 9,957 of ``newent_flc8`` arrive 20 to 29 ps and 20 to 38 ps
later at the slow corner. The chip's own timing should be read with the
release 1.3 views, not release 1.2's.

Power and drop from the project's IR check on each ECO's final netlist
(typical corner) are listed below; each current is the power divided by
1.20 V.

=============================== ===================== =====================
Activity                        newent_flc            newent_flc8
=============================== ===================== =====================
Workload, event window          60.88 mW, 50.7 mA     70.14 mW, 58.5 mA
Workload, group window          66.33 mW, 55.3 mA     79.78 mW, 66.5 mA
BIST (peak)                     78.11 mW, 65.1 mA     86.00 mW, 71.7 mA
Drop at 1.25 x the peak         0.815% VDD, 0.754%    0.798% VDD, 0.721%
                                VSS                   VSS
=============================== ===================== =====================

The views of both blocks were built and read back as in section 6: 865
port slacks in five views each, none more than 50 ps from the block's
own timing, with ``rst_n``, ``trst_n`` and ``scan_in[0]`` raised to the
block's checks.

12 Release 1.4
==============

Release 1.4, called revision B, holds ECO 1 in its sources (RTL, model,
testbench and cases), so the function of release 1.3 is built from
them directly. Both blocks are rebuilt from these sources by the
release's flow, from synthesis through floorplan, placement, clock tree
and routing, in run 17. The function, the ports, the clocks, the modes,
the constraints and the timing budgets are those of release 1.3, and
IDCODE stays 0x20F1C001 (version field 2), since the function is
release 1.3's. Release 1.3 and its ECO stay buildable from commit
83527f7.

The layouts of revision B are new. Every cell is placed and routed
again, so the scan chains, the arrivals of the clock tree and the power
differ from release 1.3's. The outlines (2251.20 x 1500.66 um and
2387.04 x 1591.38 um), the supply taps and each pin's edge and layer
are unchanged, but the pin placer put the signal pins again within
their edges, so the pins of both blocks stand at other places than in
release 1.3 and the chip must route to them from the new LEF. The chip can
take either release 1.3's ECO database or revision B's database of a
block, because sign-off proves both against the same RTL. Run 16 proved
the ECO netlists against the patched RTL, which is byte-identical to
revision B's RTL, and the equivalence check of run 17 proves the rebuilt
netlists against it. The chip's timing and scan patterns must be built
from the views of the database that it takes.

What changes for the chip against release 1.3 is listed below, with
the figures of run 17.

============================= ================================================
Item                          Release 1.4
============================= ================================================
IDCODE                        Unchanged, 0x20F1C001
Function                      Unchanged
Configuration beat            Unchanged
Group record                  Unchanged
Flops                         8,757 and 9,927, as in release 1.3
Scan chains                   16 of 547 to 548 flops and 16 of 620 to 621, 4
                              lockup latches each, new STIL and chain table
Hand-off views                GDS, netlist, SPEF, Liberty, STIL and chain
                              table new, from the rebuilt layouts
Outline and supply taps       Unchanged
LEF against release 1.3       Signal pins moved within their edges: not a
                              drop-in (open, README section 4)
============================= ================================================

The insertion delay of ``clk`` in revision B is listed below, from the
project's clock check on each block's final layout of run 17, over
every sink with macro clock pins included.

============== ======== ============ ============ ============ ==========
Block          Corner   Earliest     Latest       Mean         Skew
============== ======== ============ ============ ============ ==========
newent_flc     slow     2.181 ns     2.581 ns     2.323 ns     0.401 ns
newent_flc     fast     0.921 ns     1.093 ns     0.973 ns     0.172 ns
newent_flc8    slow     2.351 ns     2.828 ns     2.624 ns     0.477 ns
newent_flc8    fast     0.978 ns     1.189 ns     1.099 ns     0.211 ns
============== ======== ============ ============ ============ ==========

Every macro clock pin lies within -0.097 to +0.077 ns of the register
mean at six lanes and -0.096 to +0.015 ns at eight (slow corner).

Power and drop from the project's IR check on each block's final
netlist of run 17 at the typical corner are listed below, and each
current is the power divided by 1.20 V.

=============================== ===================== =====================
Activity                        newent_flc            newent_flc8
=============================== ===================== =====================
Workload, event window          60.41 mW, 50.3 mA     72.39 mW, 60.3 mA
Workload, group window          65.57 mW, 54.6 mA     81.86 mW, 68.2 mA
BIST (peak)                     77.41 mW, 64.5 mA     88.25 mW, 73.5 mA
Drop at 1.25 x the peak         0.798% VDD, 0.746%    0.801% VDD, 0.740%
                                VSS                   VSS
=============================== ===================== =====================

12.1 Current density of the supply grid
---------------------------------------

Revision B adds a project check of the DC current density in the
supply grid, which earlier releases left unjudged (section 9). The
current of every grid segment and via array is taken from the static
solution of the IR check at 1.25 times the draw of each activity window
(BIST, the workload's event window and its group window). It is divided
by the DC average limit that the kit's technology LEF gives for the
layer (DCCURRENTDENSITY AVERAGE), and the check fails above 100%. The
limits are 1 mA per um of width on Metal1, 2 mA per um on Metal2 to
Metal5 and 15 mA per um on TopMetal1, and 0.4 mA per cut on Via1 to
Via4 and 1.4 mA per cut on TopVia1.

The SRAMs' Metal4 supply pins are judged as part of the grid. Resistors
that lie inside the standard cells' own supply pins are counted in the
solution but not judged, since they belong to the cells and not to the
grid. The LEF gives its limits without a temperature, and the
conditions at which they hold are those of the SG13G2 process
specification.

Current density on signal and clock nets is not judged, because the
kit's LEF gives no AC limits for them. This check is left undone in
every release.

The results of the check on the final layouts of run 17 are listed
below.

========= ===== ============ ================================== ==================================
Layer     Rail  Limit        newent_flc                         newent_flc8
========= ===== ============ ================================== ==================================
Metal1    VDD   1 mA/um      29.49% BIST (285, 1270)            29.37% BIST (290, 1263)
Metal1    VSS   1 mA/um      27.87% workload (324, 404)         38.41% BIST (271, 1365)
Via1      VDD   0.4 mA/cut   6.07% BIST (301, 1270)             7.06% BIST (421, 68)
Via1      VSS   0.4 mA/cut   5.71% BIST (391, 132)              6.97% BIST (391, 64)
Via2      VDD   0.4 mA/cut   6.07% BIST (301, 1270)             7.06% BIST (421, 68)
Via2      VSS   0.4 mA/cut   5.71% BIST (391, 132)              6.97% BIST (391, 64)
Via3      VDD   0.4 mA/cut   6.07% BIST (301, 1270)             7.06% BIST (421, 68)
Via3      VSS   0.4 mA/cut   5.71% BIST (391, 132)              6.97% BIST (391, 64)
Metal4    VDD   2 mA/um      43.46% groups (1859, 1460)         42.02% groups (1980, 1546)
Metal4    VSS   2 mA/um      40.26% groups (1890, 46)           44.51% groups (2001, 46)
Via4      VDD   0.4 mA/cut   20.78% BIST (361, 62)              21.23% BIST (421, 62)
Via4      VSS   0.4 mA/cut   18.04% BIST (391, 31)              18.65% BIST (391, 31)
Metal5    VDD   2 mA/um      56.91% groups (1851, 1483)         56.88% groups (1971, 1569)
Metal5    VSS   2 mA/um      49.59% groups (1881, 1473)         71.06% groups (2002, 1559)
TopVia1   VDD   1.4 mA/cut   30.77% groups (1857, 1483)         35.74% groups (1977, 34)
TopVia1   VSS   1.4 mA/cut   31.20% groups (1887, 1473)         34.22% groups (2007, 1559)
TopMetal1 VDD   15 mA/um     13.25% groups (1857, 1489)         14.78% groups (1977, 1570)
TopMetal1 VSS   15 mA/um     12.31% groups (1887, 1479)         14.81% groups (2007, 9)
========= ===== ============ ================================== ==================================

The outcome of the check in run 17 is a pass on both blocks, with every layer within 72% of its limit; the nearest is the eight-lane Metal5 VSS strap at (2002, 1559) um, 71.1% in the group window, and the SRAMs' Metal4 pins reach 45%.

13 Release 1.5: speed grade newent_flc8_135
============================================

``newent_flc8_135`` is a second implementation of the cell
``newent_flc8``, built for ``clk`` at 135 MHz (7.407 ns) in the
functional and BIST modes. Its top module and cell name are
``newent_flc8``, and its function, ports, pin edges and order, modes,
resets, TAP, BIST sequence, scan interface, timing budgets and IDCODE
(0x20F1C001) are those of the eight-lane block (section 10). The chip
takes one implementation or the other, never both, since the two
share the cell name. Scan shift and capture stay at 25 MHz and ``tck``
at 20 MHz. Its hand-off views are written to
``build/newent_flc8_135/views`` by ``make views LEVEL=newent_flc8_135``
and carry the names of section 10.

Release 1.5 also changes the RTL of all three implementations. The
read register of every SRAM runs on a clock gate enabled by the read,
and each lane registers the scan's frame and the bounds of its time
tests. The function is unchanged, and both 120 MHz blocks are rebuilt
and signed off with release 1.4's targets from the same commit. Their
signal pins are held at release 1.4's abstracts, so each LEF is a
drop-in for release 1.4's (``make lef-dropin`` passes on both).

What differs for the chip between the two implementations of
``newent_flc8`` is listed below.

==================================== ======================= =======================
Quantity                             newent_flc8             newent_flc8_135
==================================== ======================= =======================
clk period, func and bist            8.333 ns                7.407 ns
Outline                              2387.04 x 1591.38 um    2404.32 x 1602.72 um
clk pin, from the south-west corner  30.2 um                 30.2 um
s_axis pins, along the west edge     as release 1.4          681.7 to 921.1 um
m_axis pins, along the east edge     as release 1.4          466.6 to 522.1 um
VDD taps, x on both edges            417.1, 1197.1, 1977.1   417.1, 1197.1, 1977.1
VSS taps, x on both edges            387.1, 1167.1, 2007.1   387.1, 1227.1, 2007.1
Flops                                10,471                  10,471
==================================== ======================= =======================

The pins of the grade stand on the same edges and in the same order as
those of the eight-lane block, at the places that the pin placer gave
them on the grade's outline, so the chip routes to them from the
grade's LEF.

The insertion delay of ``clk`` in the grade is listed below, from the
project's clock check on its final layout of run 18 over all 10,434
sinks (10,507 in shift and capture), macro clock pins included; the
seven 512-word macros are clocked early on purpose (datasheet, section
11.1), so the skew includes their offset.

=========== ======== ============ ============ ============ ==========
Mode        Corner   Earliest     Latest       Mean         Skew
=========== ======== ============ ============ ============ ==========
all four    slow     2.240 ns     2.823 ns     2.557 ns     0.584 ns
all four    fast     0.919 ns     1.147 ns     1.056 ns     0.229 ns
=========== ======== ============ ============ ============ ==========

The grade draws more than the 120 MHz block, since its clock is 12.5%
faster. The power below comes from the project's IR check on its final
netlist of run 18 at the typical corner, each window run at 7.407 ns
(BIST from the main testbench's idle BIST run), and each current is the
power divided by 1.20 V.

=============================== ========== ==========
Activity                        Power      Current
=============================== ========== ==========
Workload, event window          80.50 mW   67.1 mA
Workload, group window          92.60 mW   77.2 mA
BIST (peak)                     97.48 mW   81.2 mA
1.25 x the peak                 121.85 mW  101.5 mA
=============================== ========== ==========

The block's own drops, solved with each rail fed at its six taps, are
listed below.

=================================== =================== ===================
Quantity                            VDD                 VSS
=================================== =================== ===================
Block drop at the peak              8.07 mV             7.65 mV
Block drop at 1.25 x the peak       10.09 mV (0.841%)   9.56 mV (0.797%)
Left to the chip at 1.25 x the peak 13.91 mV (1.159%)   14.44 mV (1.203%)
=================================== =================== ===================

The grid's current density at 1.25 times each window's draw reaches
81.8% of the DC limit at most, on a Metal5 VDD strap by the north-east
tap (1982, 1564 um) in the group window.

14 Release 1.6: revision C
==========================

Release 1.6, called revision C, builds all three implementations again
from the sources of release 1.5 with spare cells and revision cells
added (datasheet, section 12). The function, ports, clocks, modes,
constraints, timing budgets and scan interface are those of release
1.5, and the outlines, the supply taps and every signal pin, its shape,
layer and order, are held at release 1.5's, so each LEF is a drop-in for
release 1.5's (``make lef-dropin`` passes on all three against the
abstracts kept among the test fixtures).

The chip sees nothing of the spares at the ports: they are fixed cells
inside the block with their inputs tied low and their outputs open, and
they draw only their leakage. IDCODE stays 0x20F1C001. Its version
field (bits 31:28, value 2) now comes from four revision cells, so a
later metal-only revision of the block can change it without new base
layers; test and software should read the field to tell such revisions
apart. Each implementation's hand-off views gain its spare table
(``NAME_spares.txt``: instance, master, centre and cluster of every
spare cell), which a metal-only ECO of the block uses to find the
nearest spare of a kind.

Because every cell was placed and routed again, the scan chains, the
arrivals of the clock tree and the power differ from release 1.5's; the
chains keep their flop counts, since the spare flops are not stitched.

The figures that the chip's budgets take from each implementation are
listed below from run 19: the clock's insertion delay over every sink
at the slow corner and the power at BIST, the peak, at the typical
corner.

================= =================== ============ ==============
Implementation    Insertion (ns)      Skew (ns)    Power at BIST
================= =================== ============ ==============
newent_flc        2.261 to 2.741      0.481        76.76 mW
newent_flc8       2.243 to 2.669      0.426        86.92 mW
newent_flc8_135   2.295 to 2.852      0.558        98.15 mW
================= =================== ============ ==============
