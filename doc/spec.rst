==========================================
Newent-FLC lightning clusterer: datasheet
==========================================

1 Design
========

Newent-FLC takes the lightning events of one geostationary imager and
clusters them into groups and flashes. Events arrive on a 64-bit
AXI4-Stream input, sorted by frame time and in raster order within a
frame. The events of each frame are labelled by 8-neighbour adjacency
with union-find, and each group's intensity-weighted centroid is computed
at the frame end. Every group is then matched against a table of open
flashes, which it joins or extends. Group records and records of closed
flashes leave on a 64-bit AXI4-Stream output.

The block is a hard macro in IHP SG13G2 with one clock of 120 MHz
(8.333 ns) and an IEEE 1149.1 TAP for memory BIST. Its top module is
``newent_flc``. Its flash table has ``LANES`` lanes, each with one SRAM
bank. ``LANES`` is 6, chosen from trial synthesis (section 9), so the
block holds 13 SRAM macros and about 39,000 cells after synthesis.
The chip carries two instances, one per imager.

The same sources also build ``newent_flc8``, the planned configuration
of eight lanes, 512 open flashes and 15 macros, as a hard macro of its
own with the same ports, clocks, modes and stream behaviour (section
10). Defining ``NEWENT_FLC8`` selects it. Every section of this
datasheet holds for both blocks unless it names one.

The sustained rates are one event every two cycles and one group every
70 cycles.

Release 1.4, revision B, carries the function of release 1.3 and is
built from the sources. Release 1.3 added a minimum group size, below
which a group is reported but kept out of the flash table (section 5.5),
and a new IDCODE (section 7.1), by an engineering change order on the
routed layouts of release 1.2 of both blocks. Revision B holds that
change in its RTL, and both blocks are placed and routed again from it.

2 Ports
=======

The ports are listed in the table below. Every stream port is
synchronous to ``clk``. ``tms``, ``tdi``, ``tdo`` and ``tdo_en`` are
synchronous to ``tck`` in the functional and BIST modes and to ``clk``
in the test modes.

================= ===== ===== ========================================================
Port              Width Dir   Description
================= ===== ===== ========================================================
clk               1     in    Core clock, 120 MHz; 25 MHz in scan shift and capture
rst_n             1     in    Core reset, asserted low, asynchronous
s_axis_tdata      64    in    Input beat (section 3)
s_axis_tvalid     1     in    Input beat valid
s_axis_tready     1     out   Input beat accepted when high with tvalid
m_axis_tdata      64    out   Output beat (section 4)
m_axis_tvalid     1     out   Output beat valid
m_axis_tlast      1     out   Last beat of a record
m_axis_tready     1     in    Output beat taken when high with tvalid
tck               1     in    TAP clock, up to 20 MHz, asynchronous to clk
trst_n            1     in    TAP reset, asserted low, asynchronous
tms               1     in    TAP mode select
tdi               1     in    TAP data in
tdo               1     out   TAP data out, launched on the rising edge of tck
tdo_en            1     out   High while tdo carries data (Shift-IR, Shift-DR)
scan_mode         1     in    Test mode; 0 in functional and BIST operation
scan_en           1     in    Scan shift enable
scan_in           16    in    Scan chain inputs
scan_out          16    out   Scan chain outputs; 0 while scan_mode is 0
================= ===== ===== ========================================================

3 Input stream
==============

3.1 Beat kinds
--------------

Bits 63:62 of every input beat give its kind, as the table below shows.
Bits 61:48 are reserved and ignored.

====== ============= ====================================================
63:62  Kind          Use
====== ============= ====================================================
00     Event         One event of the current frame
01     Frame end     Closes the frame whose time it carries
10     Configuration New windows and limits, accepted between frames
11     Reserved      Dropped and reported (error 5)
====== ============= ====================================================

The fields of each kind are given below.

============= ======= ===============================================
Kind          Bits    Field
============= ======= ===============================================
Event         47:32   Frame time
Event         31:22   Row, 0 to 1023
Event         21:12   Column, 0 to 1023
Event         11:0    Intensity
Frame end     47:32   Frame time
Frame end     31:0    Ignored
Configuration 47:32   Maximum flash duration, frames
Configuration 31:24   Flash timeout, frames
Configuration 23:16   Time window, frames
Configuration 15:10   Minimum group size, events
Configuration 9:0     Space window, pixels
============= ======= ===============================================

3.2 Configuration
-----------------

The configuration and its values after ``rst_n`` are listed below. BIST
keeps the configuration.

================ ===== ======== =================================================
Field            Bits  Reset    Meaning
================ ===== ======== =================================================
Space window     10    16       Largest centroid distance, in pixels, per axis
Time window      8     2        Largest number of frames since the flash's last group
Flash timeout    8     3        A flash is closed once more frames than this pass
                                without a group
Maximum duration 16    1000     A flash is closed once it has lasted this many frames
Minimum size     6     0        Smallest event count of a group that can join or
                                open a flash (section 5.5)
================ ===== ======== =================================================

A configuration beat is accepted only between frames. It takes effect at
the next frame, and every record of earlier frames is formed with the old
values. Each configuration beat is answered by exactly one record, which
is an answer record (section 4.3) when the beat is applied and an error
record with code 4 when it arrives inside a frame and is rejected.

3.3 Frame times
---------------

Frame times are 16-bit counts compared modulo 2\ :sup:`16`. A difference
``d = t - u`` is taken as ``t`` being ahead of ``u`` when
``1 <= d < 2^15`` and as behind otherwise, a difference of exactly
2\ :sup:`15` included. Every frame, empty or not, is closed by exactly
one frame-end beat.

The ingress keeps the time ``C`` of the last closed frame and, inside a
frame, the time ``F`` of the open frame. After ``rst_n`` neither is
known, and the first event or frame-end beat is taken with its own time.
BIST keeps both.

Between frames, an event or frame-end beat with time ``t`` is handled as
follows:

* ``t = C + 1``: accepted. An event opens frame ``t``; a frame end closes
  the empty frame ``t``.
* ``t`` ahead of ``C + 1``: held. If the next beat is an event or frame
  end of the same time, the held beat is accepted and the next beat is
  taken in turn. Otherwise the held beat is dropped with error 3, and the
  next beat is taken as if the held one had never come.
* otherwise (``t`` from ``C + 2^15 + 1`` to ``C``): dropped with error 2.

Inside frame ``F``, beats are handled as follows:

* an event of time ``F`` is accepted when its (row, column) lies after
  the previous event of the frame in raster order (row first, then
  column), and is otherwise dropped with error 1. A dropped event leaves
  the previous position unchanged, while one dropped later with error 7
  has passed this check and moves it;
* a frame end of time ``F`` closes the frame;
* an event or frame end with a time ahead of ``F`` is held. If the next
  beat is an event or frame end of the same time, frame ``F`` is closed
  as if its frame end had come, error 6 is reported for it, and the held
  beat is then taken between frames and accepted. Otherwise the held beat
  is dropped with error 3 and the next beat is taken inside frame ``F``;
* an event or frame end with a time behind ``F`` is dropped with error 2;
* a configuration beat is rejected with error 4.

A beat of kind 11 is dropped with error 5 wherever it comes. When it
follows a held beat, the held beat is dropped with error 3 first. A
configuration beat that follows a held beat also leaves it unconfirmed.

3.4 Labels
----------

Events of one frame are labelled in arrival order. An event takes a new
label when none of its four earlier neighbours, at (r-1, c-1),
(r-1, c), (r-1, c+1) and (r, c-1), holds an accepted event of the frame.
Each frame has 256 labels. An event that needs a new label when all 256
are taken is dropped with error 7, and is no neighbour of later events.
Events that have a labelled neighbour are still accepted.

4 Output stream
===============

4.1 Records
-----------

An output record is one or two beats, and ``m_axis_tlast`` is high on
its last beat. Bits 63:60 of the first beat give the type. Reserved bits
are 0.

==== ============== ===== ===================================================
Type Record         Beats Sent for
==== ============== ===== ===================================================
1    Group          2     Each group of each frame
2    Flash          2     Each flash when it is closed
3    Answer         1     Each applied configuration beat
4    Error          1     Each dropped or rejected beat, and each lost frame end
5    Restart        1     The end of a BIST run
==== ============== ===== ===================================================

4.2 Group and flash records
---------------------------

The group record is laid out as below.

===== ======= =================================================================
Beat  Bits    Field
===== ======= =================================================================
0     63:60   Type, 1
0     59      S: a sum of the group saturated
0     58      Z: the group's intensity sum is 0, and its centroid reads 0
0     57      O: the group opened a new flash
0     56      U: the flash table was full, and the group joined no flash
0     55      F: the group was below the minimum size and joined no flash
              (section 5.5)
0     47:32   Frame time
0     31:0    Event count
1     57:48   Flash identifier, 1023 when U or F is set
1     47:32   First frame of the flash, 0 when U or F is set
1     27:14   Centroid row, 10.4 fixed point, 0 to 16,368
1     13:0    Centroid column, 10.4 fixed point, 0 to 16,368
===== ======= =================================================================

The flash record is laid out as below.

===== ======= =================================================================
Beat  Bits    Field
===== ======= =================================================================
0     63:60   Type, 2
0     59:58   Close reason: 1 timeout, 2 maximum duration, 3 closed for test
0     55:48   Group count, saturating at 255
0     47:32   First frame
0     31:16   Last frame
0     9:0     Flash identifier
1     23:12   Centroid row of the latest group, 10.2 fixed point
1     11:0    Centroid column of the latest group, 10.2 fixed point
===== ======= =================================================================

4.3 Answer, error and restart records
-------------------------------------

The one-beat records are laid out as below.

======== ======= =================================================================
Record   Bits    Field
======== ======= =================================================================
Answer   63:60   Type, 3
Answer   47:0    The configuration as applied, laid out as in the configuration beat
Error    63:60   Type, 4
Error    59:56   Error code
Error    49:48   Kind of the beat
Error    47:0    Bits 47:0 of the beat; for error 6, the lost frame end
                 (kind 01, time F, other bits 0)
Restart  63:60   Type, 5
Restart  15      Some macro failed
Restart  14:0    Fail bit of each macro, in the order of section 7.3
======== ======= =================================================================

The error codes are listed below.

==== ========== ===========================================================
Code Name       Cause
==== ========== ===========================================================
1    Order      Event not after the previous one in raster order
2    Late       Time from ``C + 2^15 + 1`` to ``C`` between frames, or
                behind the open frame
3    Jump       Held beat not confirmed by the next beat
4    Config     Configuration beat inside a frame
5    Kind       Beat of kind 11
6    End lost   Frame closed by a confirmed beat of a later frame
7    Labels     Event needing a label when all 256 are taken
==== ========== ===========================================================

4.4 Order on the output
-----------------------

Records leave in the order of the beats that caused them. The records of
a frame leave at the position of its frame end: first the flash records
closed by the frame's sweep, in increasing flash identifier, then one
group record for each group. An error or answer record leaves at the
position of its beat; for a held beat that is dropped, this is just
before the records of the beat that failed to confirm it. When a frame
is closed by a confirmed beat of a later frame, its error 6 record comes
first, then the records of the closed frame, then those of the held beat
and of the beat that confirmed it.

Groups of one frame leave in decreasing raster order of each group's
first event. The first event of a group is its root label, and the
finalizer walks labels downward.

5 Groups and flashes
====================

5.1 Group sums and centroid
---------------------------

For each group the block sums the event count ``N``, the intensity
``I``, and the products ``I * row`` and ``I * column``. Each sum is 32
bits and saturates at 2\ :sup:`32` - 1. Flag S is set when a sum reads
2\ :sup:`32` - 1. The centroid is ``floor(16 * sum(I * row) / sum(I))``
and likewise for the column. It is an intensity-weighted mean of rows
or columns, which end at 1,023, so it lies between 0 and 16,368,
saturated sums included. When ``sum(I)`` is 0 both centroid fields are 0
and flag Z is set.

5.2 Flash table
---------------

The flash table holds ``64 * LANES`` open flashes, 384 at
``LANES = 6`` and 512 at ``LANES = 8``. A flash is held in slot ``s`` of lane ``l`` and has the
identifier ``s * LANES + l``. It keeps its first frame, its last frame,
the latest group's centroid truncated to 10.2 fixed point, and a group
count that saturates at 255.

5.3 Sweep
---------

At each frame end of frame ``f`` the table is swept before any group of
``f`` is matched. Let ``C`` be the time of the previous frame end. A
flash is closed by the sweep when ``f - last > timeout`` (reason 1), or
else when ``f - first >= maximum duration`` or ``f - first < f - C``
(reason 2), with differences taken modulo 2\ :sup:`16`. The last
condition holds exactly when the flash has lasted 2\ :sup:`16` frames or
more, since every open flash is swept at every frame end and ``f - C``
is at most 2\ :sup:`15`. After reset, and until the first frame end, no
flash is open. Its slot is free for the groups of ``f``.

5.4 Matching
------------

Each group of frame ``f`` is matched in turn, in the order of their
group records (section 4.4), and sees every change made by the groups
before it. Let ``g`` be its centroid truncated to 10.2 fixed point. An
open flash is a candidate when

* ``f - last <= time window``, and
* ``|g.row - flash.row| <= 4 * space window`` and
  ``|g.column - flash.column| <= 4 * space window``.

The group joins the oldest candidate, the one with the largest
``f - first``, and of equal ages the one with the lowest identifier. Its
last frame becomes ``f``, its centroid becomes ``g``, and its count
grows by one. With no candidate, the group opens a flash in the free
slot with the lowest identifier, with first and last frame ``f``,
centroid ``g`` and count 1, and the group record has flag O. With no
free slot, the group record has flag U and the table is unchanged.

5.5 Minimum group size
----------------------

A group whose event count ``N`` is below the minimum size of the
configuration is not matched. It neither joins nor opens a flash, and
the table is left as it was, so no flash has its last frame moved by the
group and no timeout is delayed by it. Its group record is still sent in
its place among the records of the frame, with flag F set and flags O
and U clear, and its flash identifier and first frame read as for a
group without a flash (section 4.2). Flag U stays clear even when the
table is full. The frame time, event count, centroid and flags S and Z
are those of any other group. A group at or above the minimum is
matched as in section 5.4.

``N`` is the 32-bit saturating count of section 5.1. A group with flag
S always passes, since a sum saturates only in a group of more than a
thousand events. Every group holds at least one event, so minimums of 0
and 1 filter nothing. A change of the minimum follows the rules of
section 3.2. It closes no flash that is already open, since a flash is
closed only by the sweep or by BIST.

The minimum size and flag F are part of every release from 1.3 on.
Releases up to 1.2 ignore bits 15:10 of the configuration beat, answer
them with 0 and leave bit 55 of the group record clear. From release 1.3
on, a minimum of 0 in every configuration beat gives the output of
release 1.2 for every input.

6 Reset
=======

Each reset alone, its minimum length and its effect are listed below.
Both resets are asserted asynchronously. In the test modes both come
from ``rst_n``.

======== ===================== =================================================
Reset    Minimum length        Effect
======== ===================== =================================================
rst_n    4 periods of clk      Clears the core: stream state, frame times,
                               labels, flash table, configuration (to its reset
                               values), BIST sequencer, the egress and a
                               pending restart record. The TAP and a pending
                               BIST request are kept.
trst_n   2 periods of tck      Takes the TAP to Test-Logic-Reset with IDCODE
                               selected, clears the BIST request and the
                               results held in the TAP. The core is kept, and
                               a BIST run in progress is completed.
======== ===================== =================================================

The state of the ports during and after each reset is given below.

============== ====================================== =================================
Port           During rst_n, and after it             During trst_n
============== ====================================== =================================
s_axis_tready  0; rises within 8 clk cycles after     unchanged
               rst_n rises, or after the BIST run
               when a request is pending
m_axis_tvalid  0; 0 until a record is formed          unchanged
m_axis_tlast   0                                      unchanged
m_axis_tdata   0                                      unchanged
tdo, tdo_en    unchanged                              0
============== ====================================== =================================

No beat is accepted while ``rst_n`` is low or its release has not yet
passed the synchronizer. A beat offered in the first cycle after the
release is held and accepted once ``s_axis_tready`` rises.

7 Memory BIST and TAP
=====================

7.1 TAP
-------

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register.
Its instructions and data registers are listed below. Codes not listed
select BYPASS. Capture-IR loads 0101.

==== =========== ====== ====================================================
IR   Instruction Length Register
==== =========== ====== ====================================================
0001 IDCODE      32     0x10F1C001 up to release 1.2 and 0x20F1C001 from
                        release 1.3 on, loaded on Test-Logic-Reset
1000 BIST_CTRL   1      Update-DR with 1 starts a run; captures the request
1001 BIST_STATUS 19     Read-only status below
1111 BYPASS      1      Captures 0
==== =========== ====== ====================================================

TDO is launched on the rising edge of ``tck`` and is meant to be
captured by the chip's TAP chain on the next rising edge. It shows bit 0
of the selected register from the rising edge that enters Shift-IR or
Shift-DR, and each rising edge in that state shifts the register by one
bit. ``tdo_en`` is high exactly while the controller is in Shift-IR or
Shift-DR. Outside these states ``tdo`` is 0.

Bits 31:28 of the IDCODE are its version field (1 up to release 1.2, 2
from release 1.3 on), by which test and software tell a block with the
minimum group size from an earlier one. Release 1.4 keeps version 2,
since its function is that of release 1.3. From release 1.6 on, the
field is taken from four revision cells that a metal-only revision can
change (section 12.2).

The BIST_STATUS register is laid out as below.

====== ===========================================================
Bits   Field
====== ===========================================================
1:0    State: 0 idle, 1 waiting, 2 running, 3 done
2      Core in reset
3      Some macro failed (valid in state done)
18:4   Fail bit of each macro (valid in state done), section 7.3
====== ===========================================================

7.2 BIST sequence
-----------------

A write of 1 to BIST_CTRL raises a request in the TCK domain on the
rising edge of ``tck`` that leaves Update-DR. The request is held until
the core reports done. The core's state returns to the TCK domain as a
two-bit Gray code through one synchronizer, so every read of
BIST_STATUS shows a state that the core has held. The core answers only
while it is out of reset, and holds done until the request falls. Done
and the fail bits that BIST_STATUS shows are cleared by ``trst_n`` and
not by ``rst_n``, so a request is neither lost nor repeated by ``rst_n``
alone. The restart record takes its fail bits from the macro
comparators, which are cleared only by ``rst_n`` and at the start of the
next run, so it carries the fail bits of its run whatever ``trst_n``
does. A run cut short by ``rst_n`` is started again once the reset ends,
before ``s_axis_tready`` rises.

For each request the state never steps back. It reads waiting until the
run starts, running until the TAP has taken the fail bits, and done
after. A run that ``rst_n`` cuts short and starts again reads running
until it is done.

``trst_n`` clears the request. When it comes before the fourth rising
edge of ``clk`` after the request rose, no run takes place; after the
fifth, the run takes place exactly once. Between the two edges either
outcome may occur, since the request passes a synchronizer. A run in
progress completes, and BIST_STATUS shows it as waiting or running until
it ends and as idle after, since its results are not kept. Its restart
record still carries its fail bits. A start written while such a run is
in progress gets a run of its own, and reads running from the time the
earlier run is seen running until its own run is done.

After the request, the core reports waiting until

* no frame is open and no beat is held by the ingress,
* every earlier frame has been matched, and
* every open flash has been closed and sent to the egress as a flash
  record with reason 3, in increasing flash identifier.

``s_axis_tready`` stays low from then until the run ends. BIST does not
wait for the egress to be drained, since the egress uses no macro, but
records of earlier beats that cannot yet enter a full egress keep it
waiting.

The run tests all macros at once with March C- through their BIST
ports, with all-zero and all-one words: up(w0), up(r0,w1), up(r1,w0),
down(r0,w1), down(r1,w0), up(r0). The sequence runs twice. The two-port
parent table is tested through port A in the first pass and port B in
the second, and the single-port macros take part in both. The 64-word
macros take part only in addresses 0 to 63 of each element. A run takes
about 10,300 cycles.

After the run, the flash table and the label state are empty, the
configuration and the frame times are kept, and one restart record is
queued for the output ahead of every later record. The restart record is
held as a pending flag until it leaves, so it needs no room in the
egress, and no later record enters the egress while it is pending. A run
that ends while the previous run's record is still pending merges with
it, and the record carries the OR of the fail bits of the merged runs. A
record already offered on the output is never withdrawn. A run that
ends once the previous record is offered gets a record of its own.

7.3 Macro order
---------------

The fail bits of the restart record and of BIST_STATUS follow the order
below.

===== ====================================================
Bit   Macro
===== ====================================================
0     Label buffer, row A, even columns (512x16)
1     Label buffer, row A, odd columns (512x16)
2     Label buffer, row B, even columns (512x16)
3     Label buffer, row B, odd columns (512x16)
4     Parent table (two-port 512x16)
5     Sums, count and intensity (512x64)
6     Sums, weighted row and column (512x64)
7+l   Flash bank of lane l (64x64)
===== ====================================================

Both vectors are 15 bits wide for up to eight lanes. Bits of banks that
are not built, 13 and 14 at ``LANES = 6``, read 0; at ``LANES = 8`` every
bit has its macro.

8 Modes
=======

The block has four timing modes, listed below.

======== =========== ============= ==========================================
Mode     clk         tck           Setting
======== =========== ============= ==========================================
func     8.333 ns    50 ns         scan_mode 0, scan_en 0, BIST idle
bist     8.333 ns    50 ns         scan_mode 0, scan_en 0, BIST running
shift    40 ns       no sinks      scan_mode 1, scan_en 1
capture  40 ns       no sinks      scan_mode 1, scan_en 0
======== =========== ============= ==========================================

In the test modes a clock multiplexer clocks the TCK domain from ``clk``
and both resets come from ``rst_n``. Every ``scan_out`` is the AND of its
chain's last flip-flop and ``scan_mode``.

9 Floorplan and clocking
========================

9.1 Size
--------

The first plan estimated about 31,000 cells for eight lanes. Trial
synthesis gave about 2,900 cells for each lane and about 30,000 outside
the lanes (runs/01), so no lane count from six to nine comes near it.
Six lanes come nearest and are built, with 13 macros. The planned size
is corrected to the measured one, by unit, with the register banks
gated as in section 9.5. The table below gives each unit's cells, flops
and area at six lanes, synthesized with the units kept apart (make
synth-units, commit of RTL 4fade0b).

=================================== ======== ======== ============
Unit                                Cells    Flops    Area (um2)
=================================== ======== ======== ============
Ingress                             1,661    501      34,893
Group former                        14,590   2,534    234,087
Finalizer                           4,085    1,018    78,587
Lane (each of six)                  2,246 to 581      43,898 to
                                    2,271             44,437
Closer                              1,552    483      33,202
Oldest-match select and scan        2,922    236      35,269
Egress                              798      353      21,497
Memory BIST                         235      65       4,780
TAP                                 301      72       5,443
Top level (resets, scan gates)      108      2        889
Total, units kept apart             39,791   8,750    714,159
=================================== ======== ======== ============

The planned size is therefore about 39,000 cells and 8,750 flops,
which the flat netlist meets with 38,579 cells and 704,003 um2. The
outline is sized from the flat netlist with every flop taken as its
scan version, so that cells and macros fill 52% of the core at a ratio
of 1.5:1, as derived below.

================================== ===================
Quantity                           Value
================================== ===================
Cells with scan flops              950,417 um2
Macros (13)                        872,858 um2
Core at 52%                        3,506,298 um2
Core, on the row and site grid     2281.92 x 1512.00 um
Die                                2302.08 x 1534.68 um
Starting utilization               52.84%
================================== ===================

The figures are those of revision G's netlist (run 25), whose 400 rows
are held by the floorplan script. The die, 3,532,956 um2, lies within the ceiling
of 3,550,000 um2 of the limits; release 1.5's die of 2251.20 x 1500.66
um held revisions B to F.

The final layout of run 15 holds the instances below by class (make
cell-classes), fill cells and the 13 macros left out.

==================== ========= ============ =======
Class                Instances Area (um2)   Share
==================== ========= ============ =======
Logic                27,439    253,504      25.93%
Flops                8,750     555,814      56.85%
Lockup latches       5         145          0.01%
Clock gates          896       27,637       2.83%
Clock-tree buffers   1,980     31,237       3.20%
Port buffers         165       2,395        0.24%
Scan enable buffers  1,379     13,775       1.41%
Hold cells           1,942     29,531       3.02%
Repair buffers       7,144     54,218       5.55%
Tie cells            1,294     9,391        0.96%
Antenna diodes       1         5            0.00%
Total                50,995    977,653      100.00%
==================== ========= ============ =======

The fanout limit of 8 sets most of the scan enable buffers and tie
cells: every eight SCE pins need a buffer and every eight constant
inputs a tie cell. Run 14 compares these classes with release 1.0.

9.2 Macros and regions
----------------------

The macros follow the data flow from west to east, each R0 or MX, with
pins facing a channel. A channel's height is set by the cells that it
holds at 60% density, plus 8% for the growth that placement showed.

=================== =============================== ===========================================
Region              Macros                          Channel
=================== =============================== ===========================================
North-west          Label buffers A (R0, north      186.6 um, labeller and union logic
                    edge) and B (MX), parent table
                    (R0) beside them
Centre-west         Sums low (MX) and high (R0)     303.2 um, accumulator
Centre              None                            360 um wide strip for the finalizer
East                Flash banks in three facing     311, 375 and 304 um, two lanes each
                    pairs (MX below, R0 above),
                    flush with the east edge
West of the banks   None                            Oldest-match select, closer and egress
=================== =============================== ===========================================

The select moved from a gap in the bank column to its west side, since
the banks close Metal1 to Metal4 and a trial route overflowed at their
west ends (runs/02). Placement does not hold each lane in the channel of
its banks. The lanes' cells spread over the region west of the bank
column, north of the closer and egress, as the figure below shows.

.. figure:: placement.png
   :width: 100%

   Placement of the final layout of run 25. Macros are grey with a dark outline.
   The clock trunk runs in black from the clk pin near the south-west
   corner to the root, and on to the four quadrant branches, with a
   square at each buffer. Cells are coloured by unit: ingress blue,
   labeller orange (with the union, label buffers and parent table),
   accumulator brown (with the sums), former FIFOs olive, finalizer
   green, even lanes dark purple, odd lanes light purple, oldest-match
   select pink, closer red, egress cyan, BIST teal, TAP yellow and other
   logic light grey. Cells whose names carry no unit, as synthesis and
   timing repair leave them, take the unit that most of their neighbours
   belong to.

9.3 Power grid
--------------

The grid has Metal5 straps of 2.0 um at a pitch of 60.48 um and
TopMetal1 straps of 10.0 um at a pitch of 60 um, with Metal4 straps
below the TopMetal1 straps to join the Metal1 rails. A macro grid of
Metal5 straps of 2.0 um at a pitch of 20 um crosses the SRAMs' Metal4
supply pins. Each rail enters through six TopMetal1 taps, three on the
north edge and three on the south edge.

The tapped TopMetal1 straps carry each rail's whole current from the
edges, so their width sets most of the drop. At 4.0 um the drop at the
BIST peak was 17.5 mV on VDD; at 10.0 um it is 9.9 mV (runs/09).

9.4 Clock tree
--------------

The clock enters at the south-west corner. A trunk of three buffers
runs on Metal4 and Metal5 to the root near the centre of the flops,
those behind gates counted at their gate, and splits into four branches
by quadrant. Macro clock pins hang on the register tree and are balanced
with the flops.

Placement gives each gate a copy for every group of at most eight of
its flops within 200 um (section 9.5). A copy drives its flops itself
when their load is under 20 fF, and otherwise through one buffer sized
by load. The tree builder builds the quadrant trees, with each copy as
a leaf balanced by the time behind it.

The quadrant trees are then levelled against one another by the spread
of their sinks, not by their means. Each sink's arrival is taken as the
mean of the placement estimate and of a global-route estimate, since the
first prices long clock wires low and the second high. A tree net whose
pins lie on both sides of a bank can only route round the bank's end,
so its loads move to a net of the same quadrant on their own side where
one can take them. Each quadrant then gets a delay chain at its root
that centres its window under a common ceiling, the arrival that 95% of
the registers reach. A branch whose sinks all stay more than 0.15 ns
below the ceiling gets a chain of its own, at the highest point where
its latest sink stays under the ceiling. A copy whose flops still come
more than 0.1 ns after the register mean moves up its quadrant tree
while they stay within 0.08 ns before it, and each macro clock pin is
held within 0.15 ns of the register mean. A branch whose latest
register still stands more than 0.25 ns after the mean moves onto a
buffer of its own beside the nearest net above it that has room. After routing, the buffers
behind copies are resized toward the register mean on the extracted
wires, each judged by the registers below it. A flop behind a gate
belongs to the gate's branch. Scan chains keep within a branch and pass
a lockup latch where they leave it.

Insertion delay and skew are measured over every sink, macro clock
pins and gated flops included, with each corner's capacitance scaled as
sign-off scales it. The table below gives them for the final layout of
run 15; the four modes give the same figures, since their clock paths
differ only at the TAP.

=========== ================== ============ ==========
Corner      Insertion (ns)     Skew (ns)    Mean (ns)
=========== ================== ============ ==========
Slow        2.343 to 2.641     0.297        2.480
Fast        0.964 to 1.102     0.138        1.024
=========== ================== ============ ==========

9.5 Clock gates
---------------

Each register bank of at least eight flops that loads under one enable
takes its clock through a latch-based clock gate of the kit, which opens
on the bank's load condition or on ``scan_en``. The 105 gates of the RTL
at six lanes, which clock 6,049 of the 10,060 flops, are listed below
with ``l`` the lane and ``i`` the entry or slot. The end queue has 21
entries at six lanes and 23 at eight, and every lane two close entries.
Placement copies the gates beside their flops (section 9.4); the copies
share the enable and are folded back before the equivalence check.

======================================================= ============================================================= =====
Gate                                                    Enable                                                        Flops
======================================================= ============================================================= =====
u_ingress.g_entry[i].u_clock_gate                       Input beat written to queue entry i                           64
u_former.u_accum.g_slot[i].u_label_clock_gate           A label taken into cache slot i on a miss                     9
u_former.u_accum.g_slot[i].u_sums_clock_gate            Add stage writing cache slot i, or a word swapped back        128
u_finalizer.g_parent[i].u_clock_gate                    Parent word pushed into prefetch entry i                      17
u_finalizer.u_child_clock_gate                          Child sums returned from the macros                           128
u_finalizer.u_fold_clock_gate                           Parent sums returned, fold formed                             137
u_finalizer.u_frame_clock_gate                          Frame walk accepted, parked or resumed                        32
u_finalizer.g_queue[i].u_clock_gate                     Item pushed into result queue entry i                         147
u_finalizer.u_row_divider.u_clock_gate                  Division started or in progress                               60
u_finalizer.u_column_divider.u_clock_gate               Division started or in progress                               60
u_finalizer.g_out[i].u_clock_gate                       Item pushed into output queue entry i                         83
u_matcher.u_config_clock_gate                           Answer record taken, or core reset                            48
u_matcher.u_parameter_clock_gate                        Scan started for a group or a sweep                           102
u_matcher.g_lane[l].u_lane.u_match_clock_gate           Flash taken as the lane's oldest match so far                 46
u_matcher.g_lane[l].u_lane.u_write_clock_gate           Lane chosen to join or open a flash                           30
u_matcher.g_lane[l].u_lane.g_entry[i].u_word_clock_gate Bank word captured into close entry i                         64
u_matcher.g_lane[l].u_lane.g_entry[i].u_tag_clock_gate  Close pushed into entry i                                     8
u_matcher.u_closer.g_end[i].u_end_clock_gate            Item end written to end queue entry i                         82
u_matcher.u_closer.u_word_clock_gate                    Close word picked from a lane                                 76
u_matcher.u_closer.u_record_clock_gate                  Flash or end record loaded for output                         128
u_egress.g_entry[i].u_clock_gate                        Beat written to queue entry i                                 65
Each macro wrapper's DOUT gates                         Read issued to the macro in the cycle before                  16, 64
u_bist.u_clock_gate                                     March sequence running, or core reset                         36
======================================================= ============================================================= =====

10 Eight-lane block newent_flc8
===============================

``newent_flc8`` is the configuration that the requirements plan: eight
lanes, 512 open flashes and BIST on all 15 macros. It is built from the
same RTL and the same flow as ``newent_flc``, with ``NEWENT_FLC8``
defined, which names the top ``newent_flc8`` and sets ``LANES`` to 8.
Its ports, clocks, modes, constraints and stream behaviour are those of
the six-lane block. It has an outline of its own, sized by the same
floorplan script from its own synthesis, and the settings that differ
stand in ``flow/newent_flc8.tcl`` and ``flow/newent_flc8.mk``.

10.1 Size
---------

The table below compares the synthesized netlists of the two blocks
of revision G (make synth, make synth BLOCK=newent_flc8, run 25). Two
lanes add 6,537 cells and 1,224 flops, and the plan for eight lanes,
corrected by the lane count, is about 44,000 cells.

========================== ============ ============
Quantity                   newent_flc   newent_flc8
========================== ============ ============
Lanes                      6            8
Cells                      43,017       49,554
Flops                      10,060       11,284
Cell area                  804,139 um2  913,943 um2
Macros                     13           15
Macro area                 872,858 um2  973,837 um2
========================== ============ ============

The outline follows from the eight-lane netlist exactly as in section
9.1, as derived below.

================================== ===================
Quantity                           Value
================================== ===================
Cells with scan flops              1,078,024 um2
Macros (15)                        973,837 um2
Core at 52%                        3,945,887 um2
Core, on the row and site grid     2423.52 x 1606.50 um
Die                                2443.68 x 1629.18 um
Starting utilization               52.70%
================================== ===================

The die, 3,981,195 um2 at 425 rows, lies within the ceiling of
3,990,000 um2 of the eight-lane limits; release 1.5's die of 2387.04 x
1591.38 um held revisions B to F.

The final layouts of run 15 hold the instances below by class (make
cell-classes), fill cells and macros left out, the six-lane block's
from section 9.1 beside the eight-lane block's.

==================== ==================== ====================
Class                newent_flc           newent_flc8
==================== ==================== ====================
Logic                27,439, 253,504 um2  31,225, 291,683 um2
Flops                8,750, 555,814 um2   9,920, 630,212 um2
Lockup latches       5, 145 um2           5, 145 um2
Clock gates          896, 27,637 um2      1,084, 33,436 um2
Clock-tree buffers   1,980, 31,237 um2    2,098, 32,264 um2
Port buffers         165, 2,395 um2       165, 2,395 um2
Scan enable buffers  1,379, 13,775 um2    1,573, 15,767 um2
Hold cells           1,942, 29,531 um2    2,384, 36,284 um2
Repair buffers       7,144, 54,218 um2    8,766, 65,894 um2
Tie cells            1,294, 9,391 um2     1,487, 10,792 um2
Antenna diodes       1, 5 um2             6, 33 um2
Total                50,995, 977,653 um2  58,713, 1,118,904 um2
==================== ==================== ====================

10.2 Macros and regions
-----------------------

The regions of section 9.2 hold, with the eight banks split. Four
stacked pairs would leave channels of 218 to 232 um, and a global-route
trial of that placement overflowed by 3,993 tracks at the west mouths
of the middle channels, where the lanes' wires to the selects and to
the other lanes leave the column (runs/15). Lanes 6 and 7 therefore
stand apart as a facing pair north of the sums, with a channel of their
own, and the column keeps three pairs with the channels of the six-lane
block. The table below gives the eight-lane regions where they differ
from section 9.2.

=================== =============================== ===========================================
Region              Macros                          Channel
=================== =============================== ===========================================
Centre-west         Sums low (MX) and high (R0),    285.3 um, accumulator
                    27 um lower than the label rows
                    alone would set, to make room
                    north of them
North centre        Banks of lanes 6 (MX) and 7     200.0 um, lanes 6 and 7; 100 um kept under
                    (R0), 260 um west of the column the parent table's pin edge
East                Banks of lanes 0 to 5 in three  317.3, 419.5 and 310.7 um, two lanes each
                    facing pairs, flush with the
                    east edge
Street              None                            260 um between the pair apart and the
                                                    column, for the wires between the north of
                                                    the core and the selects
=================== =============================== ===========================================

The street carries its wires north and south on Metal2 and Metal4, so
the eight-lane global route keeps 30% of Metal2 in hand in place of
45%. Each bank's data pins span its whole edge, so a lane's read bus
runs from 62 to 1,688 um to the centre of the select's registers at
(1539, 649) um, as the table below gives for the first and last data
bit (scripts/read_buses.py on the final layout of run 15).

===== ======== =============== ============= =============
Lane  Orient   Place (um)      DOUT[0] (um)  DOUT[63] (um)
===== ======== =============== ============= =============
0     MX       1590.4, 15.6    631           1,394
1     R0       1590.4, 388.0   323           1,086
2     MX       1590.4, 584.4   62            825
3     R0       1590.4, 1057.6  471           1,234
4     MX       1590.4, 1146.0  624           1,387
5     R0       1590.4, 1511.2  925           1,688
6     MX       545.9, 930.0    1,328         565
7     R0       545.9, 1194.4   1,528         765
===== ======== =============== ============= =============

.. figure:: newent_flc8_placement.png
   :width: 100%

   Placement of the final layout of ``newent_flc8`` in run 25, coloured as
   in section 9.2. The channel of the pair apart holds former FIFOs,
   finalizer and BIST cells beside part of lanes 6 and 7, whose cells
   spread, as the other lanes' do, over the north of the core west of
   the column.

10.3 Clock tree
---------------

The tree is built by the code of section 9.4 from the placed eight-lane
design. The trunk of three buffers runs 1,941 um to the root at
(1242.4, 740.6) um, and the insertion delay and skew over every sink,
macro clock pins included, are listed below for the final layout of run
15. Each macro clock pin lies within 0.15 ns of the register mean (-0.107
to +0.056 ns in every mode and corner).

=========== ================== ============ ==========
Corner      Insertion (ns)     Skew (ns)    Mean (ns)
=========== ================== ============ ==========
Slow        2.134 to 2.497     0.363        2.336
Fast        0.881 to 1.066     0.184        0.986
=========== ================== ============ ==========

11 Speed grade newent_flc8_135
==============================

``newent_flc8_135`` is a second implementation of the cell
``newent_flc8`` for imagers with a higher event rate. It runs ``clk`` at
135 MHz (7.407 ns) in the functional and BIST modes, with the function,
ports, pin edges and order, modes and IDCODE of the eight-lane block
(section 10). Scan shift and capture stay at 25 MHz and ``tck`` at 20
MHz. The rates in cycles do not change (at most 2 cycles per event and
70 per group), so the grade carries 12.5% more events per second. The
chip takes either implementation of the cell, not both.

11.1 Clock and read budget
--------------------------

The constraints of every mode are those of section 8 with the period of
``clk`` read from ``CLK_PERIOD_NS``, which the grade's make settings
export as 7.407 ns; the crossing bounds between ``clk`` and ``tck``
follow the same period. The uncertainty stays 0.25 ns for setup and
0.05 ns for hold, with 5% derates on cells and nets.

The read of a 512-word macro decides the grade's clock. Its clock to
DOUT at the slow corner is 6.25 to 6.64 ns over the Liberty tables' slew
and load, and 6.56 to 6.97 ns with the late derate. The read register is
a scan flop with a setup of 0.22 to 0.34 ns. The budget of the worst
table entry is derived below with the macro clocked at the register
mean and with it clocked 0.20 ns early, the read register being at the
mean in both.

================================== =========== =============
Term                               At the mean 0.20 ns early
================================== =========== =============
Period                             7.407 ns    7.407 ns
Early offset of the macro clock    0           +0.200 ns
Uncertainty                        -0.250 ns   -0.250 ns
Read register setup, worst         -0.340 ns   -0.340 ns
Derate on the unshared branches    -0.040 ns   -0.040 ns
Clock to DOUT, derated, worst      -6.970 ns   -6.970 ns
Slack                              -0.193 ns   +0.007 ns
================================== =========== =============

Two changes close it. The read enable no longer loads the register
through a multiplexer: it gates the register's clock (an
``sg13g2_slgcp_1`` with ``scan_en`` as test enable), so ``A_DOUT``
drives ``D`` directly and the 0.19 ns of the multiplexer is gone. The
seven 512-word macros (four label buffers, the parent table and the two
sums) are clocked 0.20 to 0.30 ns before the register mean at the slow
corner in every mode, and their read registers' gates are delayed to
the mean. The late end of the window follows from skew: at a latest
register about 0.21 ns after the mean, a macro 0.30 ns early gives about
0.51 ns over all sinks, within the 0.60 ns aimed at. The macros' own
inputs (MEN and WEN need up to 0.85 ns of setup) lose the offset, which
their paths afford, since they leave registers with little logic. Each
DOUT bit of these macros drives one flop, placed in the first rows in
front of its pin behind a halo of 6 um on the pin edge, within 20 um of
the pin. The 64x64 banks (clock to DOUT 5.15 to 5.40 ns) keep their
clock pins within 0.15 ns of the register mean, and their read flops
stay where the placer puts them.

Each early macro's clock pins have a driver of their own, sized against
the register mean once the tree is levelled, with a delay chain in
front where the macro is still too early, and after routing the one or
two buffers that feed only its pins are sized as a pair toward the
middle of the window. The two sums macros aim 0.03 ns further before
the mean than the others, since their read path is the grade's worst.

11.2 The loop from a lane's last read to the write
--------------------------------------------------

The loop keeps its six stages, and the two changes move logic within
them, as listed below. A scan starts in the cycle of the previous
write. It reads all eight slots of each group of eight in which some
lane holds an open flash, and only the first slot of every other group,
which each lane tests like any other, so a scan takes 14 cycles with
the table empty and at most 70 with an open flash in every group. The
flash that the scan before has just opened lies in the first slot of
its group or just above an open flash of its lane, so its group is
read although the group flags are a cycle late.

A flash that the sweep closes while both close entries of its lane are
full stays in its bank word. It is no candidate and its slot counts as
free, every later scan of the frame finds it again from the word, and
in the five cycles between a scan's last read and its write the lane
reads four slots from the lowest such flash, so that the closer gets it
in order of identifier. The closer queues up to 21 group records at six
lanes and 23 at eight while the sweep's flash records leave, enough for
a sweep of the whole table.

The next frame's sweep starts while those records still leave, and the
closer counts the ends held at that moment as older. Until they have
left, each lane finds the older sweep's flashes in its bank by that
sweep's own frame and bounds, which the matcher holds, and takes them
as before. The new sweep's closes are parked in their words, no
candidates and their slots counted as free but not yet taken, and the
new frame's ends wait behind them. Once the older ends have left, the
parked closes count as flashes left in the bank from slot 0 on, and a
later scan or the reads after one take them. A sweep waits only while
another is older, so the flashes of at most two sweeps wait at once.

===== ===================== =========================================== ===========================================
Stage Register              At 120 MHz (release 1.4)                    At 135 MHz (this grade, shared by all)
===== ===================== =========================================== ===========================================
1     Read issue            ``read_en``, ``read_slot`` to the banks     Unchanged
2     Read register         Bank DOUT loaded through the read enable    Bank DOUT straight into D; the read enable
                            multiplexer                                 gates the register's clock
3     Compare stage         Window tests against ``scan_frame`` from    Window tests against ``lane_frame``, a
                            the matcher                                 copy of ``scan_frame`` in each lane, loaded
                                                                        the cycle after it
4     Lane reduction        ``match_*``, ``free_*``                     Unchanged
5     Select                ``write_join``, ``write_open``              Unchanged
6     Write enable          Bank write of the chosen record             Unchanged
===== ===================== =========================================== ===========================================

The copy of the frame is in place before the first word of a scan
reaches the compare stage, two cycles after the frame loads, and the
record write still takes ``scan_frame``, which holds until the cycle
after the write. Every change is made in the shared sources, so both
120 MHz blocks carry them too.

11.3 Floorplan
--------------

The grade's outline follows from its own netlist at 7.407 ns by the
floorplan script of section 9.1, as derived below, and the die of
4,018,524 um2 at 427 rows lies within the ceiling of 4,050,000 um2 of
its limits; release 1.5's die of 2404.32 x 1602.72 um held revisions B
to F.

================================== ===================
Quantity                           Value
================================== ===================
Cells of the netlist               926,870 um2
Cells with scan flops              1,090,962 um2
Macros (15)                        973,837 um2
Core at 52%                        3,970,767 um2
Core, on the row and site grid     2435.04 x 1614.06 um
Die                                2455.20 x 1636.74 um
Starting utilization               52.54%
================================== ===================

The regions are those of section 10.2, and the table below gives the
grade's macro places and channels. A global-route trial compared the
pair of lanes 6 and 7 apart 260 um west of the column, as at 120 MHz,
with the pair 80 um nearer the column and the select: the street of
180 um then overflowed by 1,786 tracks, so the grade keeps 260 um
(runs/18).

=================== =============================== ===========================================
Region              Macros (place, um)              Channel
=================== =============================== ===========================================
North-west          Labels a (R0, y 1400.0), b      211.2 um, labeller
                    (MX, y 997.5); parent (R0, x
                    513.7, y 1371.6)
Centre-west         Sums low (MX, 460.3, 253.2) and 279.2 um, accumulator
                    high (R0, 460.3, 723.7)
North centre        Banks of lanes 6 (MX) and 7     207.2 um, lanes 6 and 7
                    (R0) at x 560.3, y 930.0 and
                    1201.6
East                Banks of lanes 0 to 5 at x      326.4, 417.3 and 315.2 um, two lanes each
                    1604.8 in three facing pairs
=================== =============================== ===========================================

Every lane's result registers (``match_*``, ``free_*``) lie within 220
um of the select's registers (``write_join``, ``write_open``), centre to
centre, and within 491 um at their farthest (scripts/lane_distance.py on
the final layout).

.. figure:: newent_flc8_135_placement.png
   :width: 100%

   Placement of the final layout of ``newent_flc8_135`` in run 22,
   coloured as in section 9.2.

11.4 Clock tree
---------------

The tree is built by the code of section 9.4, with the schedule of the
early macros of section 11.1 on top. The tree moves each early macro to
the tree net of its quadrant that brings it nearest 0.18 ns before the
register mean, since routing moved the macros 0.01 to 0.15 ns earlier
against the registers on the grade's trials, and delays the gates of
their read registers to the mean. After routing, the ECO stage steers
each early macro toward 0.25 ns by one step of its driver's size a
round. The table below gives insertion delay and skew over every sink,
macro clock pins included, on the final layout of run 18; the four
modes give the same figures.

=========== ================== ============ ==========
Corner      Insertion (ns)     Skew (ns)    Mean (ns)
=========== ================== ============ ==========
Slow        2.240 to 2.823     0.584        2.557
Fast        0.919 to 1.147     0.229        1.056
=========== ================== ============ ==========

Five of the seven early macros stand 0.270 to 0.295 ns before the
register mean at the slow corner; the parent table stands 0.318 ns and
the low sums 0.190 ns before it, outside the window by 0.018 and 0.010
ns, which stays open (README). The banks stand 0.084 ns before to 0.016
ns after the mean.

12 Spare cells and revision cells
=================================

Revision C (release 1.6) adds what a metal-only ECO needs to all three
implementations: clusters of spare cells over the whole standard-cell
area, and an IDCODE version field that a change of metal alone can set.
The function, ports, pins and outlines are those of release 1.5.

12.1 Spare clusters
-------------------

A cluster holds the twelve spare cells and four tie cells listed below.
Every input of a spare cell is tied low through one of the cluster's own
``sg13g2_tielo`` cells, with at most 8 loads a tie, and every output is
left open. The flop's ``CLK``, ``D``, ``SCE``, ``SCD`` and ``RESET_B``
are tied low, so it holds Q at 0 and never toggles.

================== ===== ====== =========== ==============
Cell               Count Inputs Tie cell    Width (um)
================== ===== ====== =========== ==============
sg13g2_nand2_1     2     2      0           1.92
sg13g2_nor2_1      2     2      0           1.92
sg13g2_inv_2       2     1      1           1.92
sg13g2_a21oi_1     1     3      1           2.40
sg13g2_o21ai_1     1     3      1           2.40
sg13g2_mux2_1      1     3      2           4.80
sg13g2_xor2_1      1     2      2           3.84
sg13g2_buf_4       1     1      2           3.84
sg13g2_sdfrbpq_1   1     5      3           16.80
sg13g2_tielo       4     0      (own net)   1.92
================== ===== ====== =========== ==============

The cluster stands on two adjacent rows, 26.9 um and 26.4 um long, and
takes 201 um2. Each cell is named ``spare_COLUMN_ROW_KIND_INDEX``
(``spare_7_4_nand2_1``, say), where COLUMN and ROW name the cluster and
KIND is the cell's function without its drive. The tie nets are
``spare_COLUMN_ROW_tie_INDEX``.

The clusters are placed after global placement, before the clock tree
and every repair. They stand on a diagonal grid, every other point of
a square grid of 140 um, so that no point of the rows is more than one
pitch from a cluster. A grid point on a macro, a halo, the west edge of
the bank column (its channel mouths and the banks' west ends) or the
grade's read-flop rows is dropped, and clusters are then added near
each row point that lies farther than 146 um from a cell of some kind,
until none does. Every spare cell and tie is fixed and kept from
resizing and buffering; the spare flops are kept out of scan stitching,
the clock tree and the clock-gate copies by name. The layout's spare
table (``NAME_spares.txt`` among the hand-off views) lists every spare
cell with its master, centre and cluster.

The figures of the three implementations are listed below. The reach
is the largest Manhattan distance from a point of the standard-cell
rows to the nearest cell of each kind; the area is that of the clusters
against all standard cells but fill.

================== ========== ====== ============== ============ =========
Implementation     Clusters   Cells  Area (um2)     Cell area    Reach
================== ========== ====== ============== ============ =========
newent_flc         116        1,856  23,362         2.31%        146.4 um
newent_flc8        132        2,112  26,585         2.25%        146.3 um
newent_flc8_135    132        2,112  26,585         2.25%        145.9 um
================== ========== ====== ============== ============ =========

A spare gate is brought into use by moving the tie connection of each
input that it needs onto a net of the design and connecting its output;
the inputs left tied keep their constant. A spare flop needs its
``CLK`` moved from the tie net to the nearest leaf net of the clock
tree, and its ``RESET_B`` to the reset of the registers beside it. All
of this is wiring on the metal layers, with no change to the base
layers.

12.2 Revision cells
-------------------

The version field of IDCODE (bits 31:28) comes from four kit tie cells
in ``flc_revision``, one a bit, which the TAP's capture takes as they
stand. Revision C reads version 2, so IDCODE stays 0x20F1C001. The
layout places the four in one row beside the capture flops of those
bits, each with a tie cell of the other value next to it
(``spare_revision_BIT``), all fixed. A metal-only revision changes a
bit by moving its net's connection from the revision cell to the
partner, one Metal1 or Metal2 connection 1.92 um away, and so tells
test and software which metal revision a die carries.

The four pairs of ``newent_flc`` are listed below, with cell centres;
the pairs of the eight-lane implementations stand in the same order
beside their own capture flops (run 19).

==== ===== ============================================ ================== ==================
Bit  Value Revision cell                                Centre (um)        Partner centre
==== ===== ============================================ ================== ==================
0    0     ``u_tap.u_revision.g_bit[0].g_low.u_tie``    1219.68, 43.47     1221.60, 43.47
1    1     ``u_tap.u_revision.g_bit[1].g_high.u_tie``   1223.52, 43.47     1225.44, 43.47
2    0     ``u_tap.u_revision.g_bit[2].g_low.u_tie``    1227.36, 43.47     1229.28, 43.47
3    0     ``u_tap.u_revision.g_bit[3].g_low.u_tie``    1231.20, 43.47     1233.12, 43.47
==== ===== ============================================ ================== ==================
