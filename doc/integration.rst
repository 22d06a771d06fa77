=============================
Newent-FLC integration notes
=============================

1 Block
=======

Newent-FLC is a hard macro in IHP SG13G2 with its own supply grid and
top module ``newent_flc``. It holds 13 SRAM macros, runs from one clock
of 120 MHz and carries an IEEE 1149.1 TAP for memory BIST. The chip
places two instances, one for each imager. Each instance has its own
stream connections, clock branch, position in the chip's TAP chain and
scan chains. The function and the port behaviour are given in the
datasheet (Newent-FLC lightning clusterer: datasheet, sections 2 to 5).
The eight-lane block ``newent_flc8``, built from the same sources, is a
block of its own with the same interface. Section 10 gives what
differs, and section 13 its speed grade ``newent_flc8_135``.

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

The outline and the places of the clock pin, the stream pins and the
supply taps of each implementation are listed below, from its abstract:
revision G's for ``newent_flc`` and ``newent_flc8`` (run 25), and the
grade's released abstract of release 1.9 (run 22).
A place is the centre of a pin shape, measured from the south-west
corner of the outline along the edge (x on the south edge, y on the
west and east edges).

==================================== ======================= ======================= =======================
Quantity                             newent_flc              newent_flc8             newent_flc8_135
==================================== ======================= ======================= =======================
Outline                              2302.08 x 1534.68 um    2443.68 x 1629.18 um    2404.32 x 1602.72 um
clk pin, along the south edge        30.2 um                 30.2 um                 30.2 um
s_axis pins, along the west edge     630.4 to 853.9 um       675.8 to 915.2 um       681.7 to 921.1 um
m_axis pins, along the east edge     436.4 to 534.7 um       459.9 to 516.2 um       466.6 to 522.1 um
VDD taps, x on both edges            357.1, 1137.1, 1917.1   417.1, 1197.1, 2037.1   417.1, 1197.1, 1977.1
VSS taps, x on both edges            387.1, 1167.1, 1947.1   387.1, 1227.1, 2007.1   387.1, 1227.1, 2007.1
==================================== ======================= ======================= =======================

The taps stand at about a sixth, a half and five sixths of the width,
on the TopMetal1 straps nearest those points.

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

BIST tests all macros at once and is the peak draw. Section 11.3 gives
the power of each implementation at the slow corner (1.08 V, 125 C),
and a rail's current is the power divided by 1.08 V.

The static IR drop limit of the specification is 2% of the supply at
the slow corner (21.6 mV of 1.08 V) per rail at 1.25 times the peak
draw. The drops of chip and
block add, so the chip's rings and taps have 2% minus the block's
share. The project's IR check solves the block's drops with each rail
fed at its own six taps, and section 11.4 gives them with the share
left to the chip. The grid is resistive, and a drop at 1.25 times the
peak is 1.25 times that at the peak.

4 Clocking
==========

``clk`` runs at 120 MHz (8.333 ns) in functional and BIST operation and
at 25 MHz (40 ns) in scan shift and capture. ``tck`` runs at up to
20 MHz and is asynchronous to ``clk``. Control signals cross between the
two through two-flop synchronizers inside the block. The BIST state
crosses as a two-bit Gray code, and the fail bits are sampled only once
it reads done. In the test modes the
TAP is clocked from ``clk`` through an internal multiplexer, and
``tck`` has no sinks.

The ``clk`` pin is at the south-west corner. A trunk of three buffers
carries the clock to a root near the centre of the register mass, from
which four branches serve the quadrants (datasheet, section 9.4).
Section 11.2 gives the insertion delay of ``clk`` from its pin to the
registers for the chip's clock balancing. In the functional modes
``tck`` clocks only the TAP's flops.

Most register banks take their clock through latch-based clock gates of
the kit (datasheet, section 9.5), which the layout copies next to their
flops. Each gate opens on its bank's load condition or on ``scan_en``.
In shift, ``scan_en`` is 1 and holds every gate open, and every flop
shifts on each rising edge of ``clk``. In capture, ``scan_en`` is 0 and
every gate follows its own enable, which capture patterns therefore
exercise.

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
                               reset values), the BIST sequencer, the egress
                               and a pending restart record. The TAP and a
                               pending BIST request are kept.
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
driver out of the model's arcs. The models of the slow and fast corners
read the block's SPEF with its capacitance scaled by 1.12 and 0.88, as
sign-off times those corners, and the typical models read it as
extracted. A chip that times the block from ``newent_flc.spef`` must
scale it in the same way. The SDC files hold each mode's
constraints as the block was closed to them, driving cell included. The
chip's timing and scan patterns must be built from the views of the
release that it takes. The files and what each one models are listed
below.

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
newent_flc.spef                 Parasitics from the kit's pattern rules at
                                nominal capacitance, scaled by 1.12 at the slow
                                corner and 0.88 at the fast corner
newent_flc_min.spef,            Parasitics from the kit's min, nom and max
newent_flc_nom.spef,            corner files, with about 2.5 times the
newent_flc_max.spef             capacitance. The block was not closed against
                                them.
newent_flc_scan.stil            Scan chains as STIL ScanStructures (section 7)
newent_flc_scan.txt             Scan chains as a plain table (section 7)
newent_flc_spares.txt           Spare cells with master, centre and cluster
                                (section 14)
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
of ``rst_n`` and ``trst_n`` against ``clk`` and of ``trst_n`` against
``tck`` in the func models, and that of ``rst_n`` in the shift models.
Each raised table carries a comment that gives the raise and the clock
latency left out at its register. Against the block's SDC each of these
checks is pessimistic by the 0.010 ns. Against timing that counts the
insertion delay, as an ordinary synchronous input is timed, each is
stricter by its raise.

The same bounds also end at an input of the reset bypass multiplexers,
which has no clock, so a model holds no check for it. In every model
these ends have more slack than the registers, and the registers'
checks bound the pins.

7 Scan
======

The block has 16 scan chains. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]`` and shifts on the rising edge of ``clk``, and every
chain starts and ends on a flop of ``clk``. No chain starts on a flop of
the TAP, which ``tck`` clocks outside the test modes. The TAP's flops lie
inside chain 11 of ``newent_flc`` and ``newent_flc8`` and chain 9 of
``newent_flc8_135``. A chain passes a lockup latch where it leaves a
clock branch, and a lockup latch adds no shift cycle. Section 11.1 gives the flops of each chain and the lockup
latches. Every ``scan_out`` is the AND of its chain's last flop and
``scan_mode`` and reads 0 outside the test modes.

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
0001 IDCODE      32     0x20F1C001, loaded on Test-Logic-Reset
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
the record carries the OR of their fail bits. A run that ends once the
previous record is offered gets a record of its own.

The TAP works while ``rst_n`` is low. BIST_STATUS then shows the core in
reset, and waiting once a start is written, which is served once the
reset ends. A run cut short by ``rst_n`` starts again from the beginning
once the reset ends. ``trst_n`` during a run lets it complete, and
BIST_STATUS reads idle afterwards because its results are lost. The
restart record still carries the run's fail bits.

9 Known limits and open items
=============================

The items below remain open or limit the use of the blocks, each with
its reason.

* The IR drop and the grid's current density are solved for each
  implementation alone, fed at its own taps (sections 3 and 12). The
  current density of signal and clock nets is not judged, because the
  kit's LEF gives no AC limits for them.
* Three mutants of the RTL's sample survive the testbench on
  ``newent_flc`` and four on the eight-lane levels, and each is argued
  equivalent under the inputs that the datasheet allows (README,
  section 4).
* The SPEFs of the kit's three corner files carry about 2.5 times the
  capacitance that the block was closed and signed off with, and the
  block was not closed against them.
* In the speed grade (section 13), one of the seven 512-word macros,
  label row B even, stands 0.335 ns before the register mean at the
  slow corner, outside its window of 0.20 to 0.30 ns; the other six
  stand 0.235 to 0.299 ns before it. Its paths keep positive setup and
  hold slack in sign-off (README, section 4).
* The group rate of one per 70 cycles is not held when a sweep's flash
  records outlast the scans of its own frame and of the next, since a
  third sweep waits for the older one, nor for a frame with no group,
  which takes a scan for its sweep (port document, section 2.2). With
  an open flash in every group of eight slots, a frame of one group
  whose sweep closes 248 flashes followed by a frame of eight groups
  loses about 154 cycles a period at six lanes and 73 at eight (README,
  section 4).
* The abstracts are not drop-ins for those of release 1.5, whose
  outlines were smaller (section 14), nor for those of release 1.3,
  whose signal pins stood at other places within their edges (README,
  section 4).

10 Eight-lane block newent_flc8
===============================

``newent_flc8`` is the eight-lane configuration of the same design, a
hard macro of its own with top module and cell name ``newent_flc8``, so
that a chip cannot mix the two blocks. Its ports, their names, sides,
layers and order, its clocks, modes, resets, TAP, BIST sequence, scan
interface and timing budgets are those of ``newent_flc`` (sections 2
and 4 to 8). It holds 15 SRAM macros and 512 open flashes, and its
BIST fail vector has a bit for every macro (datasheet, section 7.3).
BIST on all 15 macros is its peak draw too. Its outline, pins and taps
are given in section 2 and the figures of its layout in section 11.

The hand-off views of ``newent_flc8`` carry the names of section 6 with
``newent_flc8`` in place of ``newent_flc`` (``newent_flc8.gds``,
``newent_flc8_func_slow.lib`` and so on), and are built by ``make views
BLOCK=newent_flc8``.

11 Layout figures
=================

The figures of the final layouts that the chip's budgets and test take
are given in this section for the three implementations, from the
sign-off runs of the release: run 25 for ``newent_flc`` and
``newent_flc8`` (revision G), and run 22 for the grade's released
layout (release 1.9, revision F). The other sections refer to them.

11.1 Scan chains
----------------

The scan chains are listed below, from the project's scan check on the
final netlist. The spare flops are not stitched (section 14).

================= ====== ================ ================ ==============
Implementation    Chains Flops in chains  Flops a chain    Lockup latches
================= ====== ================ ================ ==============
newent_flc        16     10,060           628 to 629       6
newent_flc8       16     11,284           705 to 706       10
newent_flc8_135   16     10,368           648              5
================= ====== ================ ================ ==============

11.2 Clock insertion delay
--------------------------

The insertion delay of ``clk`` is listed below, from the project's
clock check on each final layout at the slow corner, over every sink
with the macro clock pins included and with the corner's capacitance
scaled as sign-off scales it. The grade's skew includes the offset of
its early macros (section 13).

================= =================== ============
Implementation    Insertion (ns)      Skew (ns)
================= =================== ============
newent_flc        2.248 to 2.484      0.236
newent_flc8       2.377 to 2.762      0.386
newent_flc8_135   2.180 to 2.730      0.550
================= =================== ============

11.3 Power
----------

The power at the slow corner (1.08 V, 125 C) is listed below, from the
project's IR check on the final netlist, with the workload's event and
group windows and BIST, the peak, each run at the implementation's own
clock.

================= ================= ================= ============
Implementation    Workload, events  Workload, groups  BIST (peak)
================= ================= ================= ============
newent_flc        41.74 mW          56.82 mW          68.72 mW
newent_flc8       47.73 mW          68.41 mW          78.02 mW
newent_flc8_135   53.53 mW          76.19 mW          87.05 mW
================= ================= ================= ============

11.4 IR drop and current density
--------------------------------

The block's static IR drop at 1.25 times the peak draw, from the
project's IR check with each rail fed at its own six taps, is listed
below as a share of the supply at the slow corner (1.08 V), with the
share of the 2% limit left to
the chip (section 3) and the highest current density of the grid
against its DC limit (section 12).

================= ========== ========== ============ ============ ==================
Implementation    Drop, VDD  Drop, VSS  Chip, VDD    Chip, VSS    Current density
================= ========== ========== ============ ============ ==================
newent_flc        0.762%     0.752%     1.238%       1.248%       60.4%, Metal5 VDD
newent_flc8       0.791%     0.723%     1.209%       1.277%       51.6%, Metal5 VDD
newent_flc8_135   0.870%     0.833%     1.130%       1.167%       71.7%, Metal5 VDD
================= ========== ========== ============ ============ ==================

12 Current density of the supply grid
=====================================

The project's check of the DC current density in the supply grid takes
the current of every grid segment and via array from the static
solution of the IR check at 1.25 times the draw of each activity window
(BIST, the workload's event window and its group window). The current
is divided by the DC average limit that the kit's technology LEF gives
for the layer (DCCURRENTDENSITY AVERAGE), and the check fails above
100%. The limits are 1 mA per um of width on Metal1, 2 mA per um on
Metal2 to Metal5 and 15 mA per um on TopMetal1, and 0.4 mA per cut on
Via1 to Via4 and 1.4 mA per cut on TopVia1. Section 11.4 gives the
highest figure of each implementation.

The SRAMs' Metal4 supply pins are judged as part of the grid. Resistors
that lie inside the standard cells' own supply pins are counted in the
solution but not judged, since they belong to the cells and not to the
grid. The LEF gives its limits without a temperature, and the
conditions at which they hold are those of the SG13G2 process
specification. Signal and clock nets are not judged (section 9).

13 Speed grade newent_flc8_135
==============================

``newent_flc8_135`` is a second implementation of the cell
``newent_flc8``, built for ``clk`` at 135 MHz (7.407 ns) in the
functional and BIST modes. Its top module and cell name are
``newent_flc8``, and its function, ports, pin edges and order, modes,
resets, TAP, BIST sequence, scan interface, timing budgets and IDCODE
are those of the eight-lane block (section 10). The chip takes one
implementation or the other, never both, since the two share the cell
name. Scan shift and capture stay at 25 MHz and ``tck`` at 20 MHz. The
port budgets of section 6 keep their values in ns, and the bounds of
``rst_n``, ``trst_n`` and the crossings follow the period of ``clk``.
Since no chain starts on a TAP flop (section 7), a scan input meets no
``tck`` endpoint in the functional mode, and no bound other than its
budget of section 6 applies to it.
Its hand-off views are written to ``build/newent_flc8_135/views`` by
``make views LEVEL=newent_flc8_135`` and carry the names of section 10.
The grade's released views are those of release 1.9, with revision F's
RTL, since revision G's grade has no finished layout (README, section
4). Its function then differs from revision G's in the group rate
alone, as release 1.9.1 lists it.

The grade has an outline of its own. Its pins stand on the same edges
and in the same order as those of the eight-lane block, at the places
of section 2, so the chip routes to them from the grade's LEF.

The seven 512-word macros are clocked early on purpose (datasheet,
section 11.1), so the grade's skew (section 11.2) includes their
offset, and section 9 gives where they stand against their window. The
grade draws more than the 120 MHz blocks, since its clock is 12.5%
faster (section 11.3). Its power windows run at 7.407 ns, the BIST
window taken from the main testbench's idle BIST run.

14 Spare cells and revision cells
=================================

Every implementation carries spare cells and revision cells (datasheet,
section 12). The chip sees nothing of the spares at the ports. They are
fixed cells inside the block with their inputs tied low and their
outputs open, and they draw only their leakage. The version field of
IDCODE (bits 31:28, value 2) comes from four revision cells, so a later
metal-only revision of the block can change it without new base
layers. Test and software should read the field to tell such revisions
apart. Each implementation's spare table (section 6) gives the
instance, master, centre and cluster of every spare cell, which a
metal-only ECO of the block uses to find the nearest spare of a kind.

The LEFs of revision G are no drop-ins for those of release 1.5, whose
outlines were too small for its queue of group records. Each outline is
larger (section 2), and its supply taps stand at other places. Every
signal pin keeps its edge, layer, shape and place along the edge from
the south-west corner, so the west and south pins stand where they
stood and the east pins at their heights on the new east edge, which
``make pin-edges`` checks against the abstracts of release 1.5 kept
among the test fixtures.
