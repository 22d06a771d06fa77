===================================
Newent-FLC ports and registers
===================================

1 Overview
==========

This document gives what is seen at the ports and registers of
Newent-FLC, and the outcome wherever two requests meet on one address or
resource. Beat and record formats, error codes and the BIST_STATUS
layout are those of the datasheet (Newent-FLC lightning clusterer:
datasheet, sections 3, 4 and 7).

2 Stream ports
==============

2.1 Handshake
-------------

Both streams follow AXI4-Stream. A beat moves in a cycle where tvalid
and tready are both high at the rising edge of ``clk``. The rules below
hold at the ports.

============================ ============================================================
Rule                         Behaviour
============================ ============================================================
Input acceptance             ``s_axis_tready`` may fall at any cycle. It does not depend
                             combinationally on ``s_axis_tvalid``.
Output stability             Once ``m_axis_tvalid`` is high, ``m_axis_tdata`` and
                             ``m_axis_tlast`` hold until the beat moves.
Output records               The beats of a two-beat record leave in consecutive moves;
                             no other record enters between them.
Port registers               ``s_axis_tdata`` and ``s_axis_tvalid`` go straight into
                             flip-flops, and ``s_axis_tready`` and every ``m_axis``
                             output come straight from them.
============================ ============================================================

2.2 Rates
---------

With the output always ready, the rates below hold.

======================== ==========================================================
Quantity                 Rate
======================== ==========================================================
Events                   One per cycle within a run of one label; at most two
                         cycles per event sustained, whatever the shape and order
                         of the groups
Groups                   One per 70 cycles sustained, whatever the number of lanes,
                         but when a sweep's flash records outlast the scans of its
                         own frame and of the next (below)
Output                   One beat per cycle
======================== ==========================================================

A frame can take its labels while the finalizer still walks the frame
before it in the same half (section 3), so a short frame between a
frame of many groups and a long frame costs the long frame no wait for
the matcher.

A scan takes 70 cycles when every group of eight slots holds an open
flash, so the group rate then has no margin. A frame's sweep is part of
its first scan, and the flash records that it closes leave before the
frame's group records, two beats each. The closer queues up to 21 group
records at six lanes and 23 at eight meanwhile, so the frame's scans run
on through a sweep of the whole table. The next frame's sweep and scans
start while those records still leave, and the new sweep's closes wait
in their banks until the older sweep's records and group records have
left. The flashes of at most two sweeps wait at once, so a third sweep
waits for the older one, and cycles are lost when a sweep's records
outlast the scans of its own frame and of the next. An example is a
frame of one group whose sweep closes about 250 flashes, followed by a
frame of eight groups. A group record leaves behind every flash record
before it, so behind a sweep of 350 flashes it can leave about 1,100
cycles after its scan. A frame with no group takes a scan of its own
for its sweep. A scan reads only the groups of eight slots that hold an
open flash, so with fewer open flashes a group takes less than 70
cycles. The README lists the figures measured on these inputs among the
open items (section 4).

The testbench's workload run measures both sustained figures. Its rate
runs send lines, checkerboards, V shapes, mixed shapes, frames of merged
rows back to back, lines after a merged frame, and frames of many
groups, each followed by a short frame and a comb. Its sweep runs send
frames whose sweeps close every flash of the frame before, and frames
whose sweeps close the flashes of one, two or three frames before, or
flashes ahead of frames of one group, while an open flash stands in
every group of eight slots. The sweep runs measure the rate over whole
periods of their input, each period with the drain of its own sweep
records. A seeded stress run sends sweeps that meet the flash records
of the sweep before, with new flashes in the slots just freed and the
output held back at times, and checks the records and their order
only.

3 Requests that meet
====================

The outcome of every pair of requests that can meet on one address or
resource is given below.

=================================== ====================================================================
Requests                            Outcome
=================================== ====================================================================
The former and the finalizer on one A frame labels one half, and a half holds at most two frames. The
half of the label space             newer one maps its label n onto the word of the older one's label
                                    255 - n, and takes a new label only once the finalizer's downward
                                    walk of the older frame has passed that label, so the two never meet
                                    on one word of the parent table or the sums. The former waits at a
                                    new label until then.
Walks of two frames in the          While the matcher takes the groups of one frame, the finalizer may
finalizer                           fold the next frame up to its first root. Groups still leave in
                                    frame order.
The former and the finalizer on the The former has priority. The finalizer takes every cycle that the
sums macros                         former leaves free and, after eight refusals in a row, the next one,
                                    so a frame is always finalized.
A close and a join on one flash     The sweep of frame f is part of its first scan, and a flash that
slot                                expires in it is no candidate for any group of f. Its slot is free
                                    for the groups of f, and the flash record leaves before every group
                                    record of f. A group that would open a flash in a slot whose closed
                                    flash has not yet left its bank reads the table again.
Two groups of one frame on one      Groups are matched one after another. The second sees the first's
flash or free slot                  change, so it may join the flash that the first opened.
Two candidates of equal age         The lower flash identifier wins.
A configuration beat and records of The configuration takes effect at the next frame. Every record of an
earlier frames                      earlier frame is formed with the old values, and the answer leaves
                                    after them. The answer passes the former, the finalizer and the
                                    matcher in order with the groups, and the matcher loads the new
                                    values as it passes, so this holds whatever the depth of the
                                    pipeline.
A configuration beat inside a frame Rejected with error 4, and the configuration is unchanged.
A minimum size change and the       Every group of the frame before the beat is judged with the old
groups of the frames around it      minimum, and every group of the frame after it with the new one.
A minimum size change and open      A flash that is open stays open. A group below the minimum moves the
flashes                             last frame of no flash, so the sweep closes a flash that it lies on
                                    as if the group had not come.
BIST and traffic                    BIST waits for the open frame's end, then stops the input, closes
                                    every flash with reason 3 and runs. The stream resumes after one
                                    restart record. Records already in the egress leave in order.
BIST and a stalled output           BIST does not wait for the egress to drain. A run that ends while the
                                    previous restart record is still pending merges with it. A run that
                                    ends once the previous record is offered gets a record of its own.
TAP access during rst_n             The TAP works. BIST_STATUS shows core in reset, and waiting once a
                                    start is written. A start written then is held and served once the
                                    reset ends.
rst_n during a BIST run             The run stops. It starts again from the beginning once the reset
                                    ends, since the request is still held, and done follows once.
                                    BIST_STATUS reads running from the cut until done.
trst_n during a BIST run            The run completes and the stream resumes. BIST_STATUS shows it
                                    running until it ends, then idle, since its results are lost.
                                    The restart record carries the run's fail bits.
=================================== ====================================================================

The example below changes the minimum size from 0 to 3 between frames 9
and 10 (datasheet, section 5.5). It holds for both blocks and starts
after ``rst_n``, with every other field at its reset value. Positions
are given as (row, column).

==== ================================= ===================================== =============================
Step Input                             Output records                        Flash table after the step
==== ================================= ===================================== =============================
1    Frame 9: an event at (100, 100),  Group of four: O, flash 0, first      Flashes 0 and 1 open, last
     four at rows 300 and 301,         frame 9. Group of one: O, flash 1,    frame 9
     columns 300 and 301, frame end    first frame 9
2    Configuration beat with minimum   Answer with minimum 3                 Unchanged
     3, between frames 9 and 10
3    Frame 10: an event at (100, 101)  None                                  Unchanged
4    Configuration beat with minimum   Error 4, and the minimum stays 3      Unchanged
     0, inside frame 10
5    Frame 10: four events at rows 300 Group of four: joins flash 0, first   Flash 0 with last frame 10,
     and 301, columns 301 and 302,     frame 9. Group of one: F, flash 1023, flash 1 unchanged with last
     frame end                         first frame 0, O and U clear          frame 9
6    Frame ends of frames 11 to 13     Flash record of flash 1, reason 1,    Flash 0 open
                                       at the sweep of frame 13
==== ================================= ===================================== =============================

The group of one in frame 9 was judged with minimum 0 and opened a
flash as in release 1.2. Without the change, the event of frame 10
would have joined flash 1 and kept it open to the sweep of frame 14.
The minimum size is part of every release from 1.3 on (datasheet,
section 5.5).

4 TAP
=====

4.1 Timing at the pins
----------------------

The TAP pins are sampled and launched on the rising edge of ``tck``.
``tms`` and ``tdi`` are sampled at the rising edge. ``tdo`` and ``tdo_en``
change just after the rising edge and are meant to be captured by the
chip's TAP chain at the next rising edge. The chip's TDO pad stage
retimes ``tdo`` to the falling edge for IEEE 1149.1 at the package pins.
Each pin has 25 ns of the 50 ns TCK period outside the block.

4.2 Register access
-------------------

The sequences below use the standard controller states. A read of
IDCODE after Test-Logic-Reset needs no instruction: Run-Test/Idle,
Select-DR-Scan, Capture-DR, then 32 cycles in Shift-DR shift out the
IDCODE of the release (datasheet, section 7.1), bit 0 first.

A BIST run is started and read as listed below.

===== ===================================================================
Step  Action
===== ===================================================================
1     Shift 1000 into IR and pass Update-IR
2     Shift 1 into BIST_CTRL and pass Update-DR
3     Shift 1001 into IR and pass Update-IR
4     Read BIST_STATUS until its state reads 3 (done)
5     Bits 18:4 give the fail bit of each macro
===== ===================================================================

BIST_CTRL captures the request that is held, so a read of it shows
whether a run is still pending.
