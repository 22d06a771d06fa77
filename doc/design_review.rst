=====================
Design review results
=====================

1 Method
========

The plan was read against the requirements by reviewers who had no part
in writing it, each working concrete cases through it. Every finding
below is a case that fails on the plan as first written, its severity,
the fix now in the specification, and the test or run that covers it.
A second reading of the plan added the cases N1 to N4, a review of the
changes made after trial synthesis added C1 to C5, a review of the
clock gating added after the first full pass added G1 to G5, a
review of the layout plan of release 1.1 added P1 to P13, the
reviews of the eight-lane derivative newent_flc8 added D1 to D5 and E1
to E5, the review of ECO 1 on both blocks added F1 to F6, the review
of revision C added V1 to V8, the review of revision D added W1 to
W13, the review of revision E added X1 to X9, the review of
revision F added Y1 to Y6, and the review of revision G's older sweep
added Z1 to Z4.

2 Findings
==========

The findings of the first reading are listed below.

==== ========================================================= ======== ============================================================= =====================================================
Id   Failing case                                              Severity Fix or reason for none                                        Covered by
==== ========================================================= ======== ============================================================= =====================================================
R1   Events at (10,100), (11,100), empty row 12, then          Serious  Each row buffer has a tag (valid bit, frame parity, row). The  Cases rows and random against the model
     (13,100): the stale list of row 11 is read as row 12                previous list is read only for row r-1 of the same frame      (bench runs stress, random)
     and two groups merge. Across frames, a new frame reads
     the old frame's last list.
R2   Ending groups, U-shape unions and row changes cost an     Serious  One event per cycle within a run, pointer look-ahead from the Case stress; FIGURE cycles_per_event in the
     80-event frame 171 cycles, 2.1 cycles per event                     ingress, bypassed write register between rows                 workload and stress runs (limit 2.0)
R3   Four one-pixel streaks interleave labels, so every event  Moderate Label-tagged accumulator cache of at least four entries ahead   Case stress (streaks in columns 100 to 400)
     writes the sums macros and the finalizer starves                    of the sums macros; the finalizer's wait is bounded
R4   TDO on the falling edge cannot meet 25 ns of a 50 ns      Serious  TDO and tdo_en launch on the rising edge and are captured on  Bench run tap; slack of the TAP ports in all
     period (about -1.0 ns; -5.7 ns in shift mode)                       the next rising edge; the chip's pad stage retimes            four modes
R5   BIST started mid-frame truncates the frame and never      Serious  BIST waits for the frame end, closes open flashes with reason  Case bist_mid; bench run bist with tready low
     closes 37 open flashes; with tready low it never starts             3, keeps the configuration, sends one restart record
R6   A BIST start written during rst_n is lost, and a level    Moderate Request held until done returns; the core answers only out    Bench runs bist and resets
     start reruns BIST after every later rst_n                           of reset
R7   One corrupted frame-end time (17,384 after 1,000) drops   Moderate A jump of more than one frame is taken only when the next     Case jump (bench run errors)
     16,383 frames                                                       beat confirms it
R8   An early SRAM clock adds 0.5 ns to the skew; data and     Serious  Macro clock pins balanced within 0.15 ns; input hold met with  Clock and hold-share scripts (runs 07, 08)
     mask hold at the slow corner is up to 1.06 ns                       delay cells; masks tied high; background bit from one flop
R9   The cells limit of 62,000 admits 93,000 cells and no      None     The limit is a ceiling at twice the estimate on purpose; the  Cell count in the README; own clock script
     limit bounds insertion or skew                                      count is held near 31,000 by LANES; own script for skew       (runs 07)
R10  A 60 um channel holds two lanes at 80% density            Moderate Channels sized at 60% local density, about 110 um             Floorplan check in CI; placed density
==== ========================================================= ======== ============================================================= =====================================================

The cases of the second reading are listed below.

==== ========================================================= ======== ============================================================= =====================================================
Id   Failing case                                              Severity Fix or reason for none                                        Covered by
==== ========================================================= ======== ============================================================= =====================================================
N1   Frame 1 is empty, so frame 2's first event at row 6 reads Serious  The row-buffer tag has a valid bit, cleared at every frame    Case rows (empty-frame parity case)
     frame 0's list of row 5, which carries the same parity             end, reset and restart
N2   A stuck functional address bit of a macro passes March    Moderate Each wrapper captures the XOR of the macro's functional       Scan patterns (open until scan is stitched)
     C- (BIST port) and scan (no flop captures the pins)                 inputs in a kept observation register for scan capture
N3   A second BIST run waits for ever when the output is not   Moderate BIST waits for closed flashes to enter the egress, not for it  Bench run bist (two runs with tready low)
     read, because the restart record never leaves                       to drain; the restart record is one pending flag
N4   rst_n after the acknowledge loses an accepted request;    Serious  The request is held until done returns, done until the         Bench runs bist and resets
     the tester polls for done for ever                                  request falls; a run cut by rst_n starts again
==== ========================================================= ======== ============================================================= =====================================================

The review of the changes after trial synthesis (six lanes, lane close
entries, BIST done kept through rst_n, restart records, the select
moved west of the banks) found the cases below.

==== ========================================================= ======== ============================================================= =====================================================
Id   Failing case                                              Severity Fix or reason for none                                        Covered by
==== ========================================================= ======== ============================================================= =====================================================
C1   24 flashes close in one sweep, 6 to a slot: two close     Moderate Each lane has four close entries, which take the four closes  Case storm (bench run storm, 70.000 cycles per group)
     entries per lane hold the scan, about 70.8 cycles per               that the storm gives each lane while the closer drains them
     group                                                               at one record per two cycles
C2   A second BIST run merges its restart record with a        Moderate No beat enters the egress while a restart record is pending;  Bench run bist (two runs behind a stalled output)
     pending one that then leaves ahead of records formed                merged runs OR their fail bits
     between the runs
C3   trst_n between the fourth and fifth clk edge after the    Minor    The datasheet gives the window in which either outcome may     Bench run resets accepts either outcome there
     request rose may cancel a run promised to happen                    occur
C4   A random BIST request at power-up with TRST undriven      Minor    trst_n must be asserted at power-up; stated in the            Integration notes
     starts a run after rst_n                                            integration notes
C5   With three bank pairs the gap is not at mid-height; the   Minor    Trial route at six lanes before the move; floorplan written   Run records 05 and 06
     close chain crosses all channels in one cycle; the                  into the datasheet
     egress may drift west of its pins
==== ========================================================= ======== ============================================================= =====================================================

The review of the clock gating (section 9.5 of the datasheet), given the
requirements and the gating plan, found the cases below.

==== ========================================================= ======== ============================================================= =====================================================
Id   Failing case                                              Severity Fix or reason for none                                        Covered by
==== ========================================================= ======== ============================================================= =====================================================
G1   The tree script hung the BIST gate, placed in the         Serious  A gate's tap is chosen only among the nets of its own         Scan check of make signoff on the final layout, which
     north-east, on a south-west tap 1,323 um away, while the            quadrant's branch. The stitch and the chain tracer give a     names each flop's branch from the tree nets it hangs
     stitch gave its flops the quadrant of their own                     gated flop its gate's quadrant before the tree, and the       on; tests/cases/scan_chains_bad.txt
     locations: chain 7 passed between branches with no                  branch its clock passes once the tree is built
     latch, and the chain check passed on the placed layout
G2   rst_n low from power-up with the reset synchronizer       Serious  The only gated bank with a reset value, the configuration,    Bench run powerup (core reset low from time 0 through
     starting in reset: the core reset never falls, a gated              has the core reset ORed into its enable, as the BIST gate     scan_mode, so it never falls; a case on the edges of
     configuration register sees neither a clock edge nor a              has; every other gated bank holds data without reset          the reset configuration); the four-state reset check
     reset edge and keeps its random start value
G3   A gate with nine flops behind it (a close entry's tag)    Moderate The tree script buffers every gated net whose loads exceed    Sign-off electrical and clock checks at both corners
     drives nine clock pins, over the fanout limit of 8, if              the fanout limit after the tree is built
     the tree builder leaves it without a tree
G4   A lane's write slot, first frame and count loaded every   Minor    They load on the join or open decision, since the bank reads  Checker bound into every lane that a bank write takes
     cycle, so they had no exact load condition                          them only in the write cycle that follows                      the decided slot, first frame and count, over every
                                                                                                                                        bench run on the RTL (make lane-check)
G5   Enables of the closer and the lanes' close entries pass   Minor    Sign-off times each gate's enable against the gate's own      Clock-gating setup and hold of sign-off, every mode and
     through the lanes' hold and consume logic, deeper than              clock in every mode at both corners; the run record gives     corner (run 12)
     the plan's few gates                                                the worst gating slack
==== ========================================================= ======== ============================================================= =====================================================

The review of the layout plan of release 1.1 (gated trees built by the
flow, tie cells and the scan enable tree planned by place, placement
without its own rebuffering, power recovery after routing), given the
requirements and the layout of release 1.0, found the cases below. Its
figures are budgets from the Liberty tables and from the layout of run
12, and each case is covered by the release run, run 14.

==== ========================================================= ======== ============================================================= =====================================================
Id   Failing case                                              Severity Fix or reason for none                                        Covered by
==== ========================================================= ======== ============================================================= =====================================================
P1   The flow timed the cells with the kit's Liberty files,    Serious  Every stage of the flow, the clock report and the IR check     The flow's final timing beside sign-off's slack in
     sign-off with the platform's: on run 12's layout setup             read the platform's Liberty files, as sign-off does            each mode and corner (run 14)
     read 0.018 against 0.178 ns
P2   A gate copy (the drive of a buf_1) driving eight flops    Serious  A copy drives its flops alone only below 20 fF estimated,      Sign-off clock slew at the typical corner (run 14);
     directly gives 146 to 187 ps of clock slew at the                   else through a buffer sized by load; the ECO enlarges         ECO log of the buffers enlarged
     typical corner, over the 150 ps limit                               buffers whose routed slew at the slow corner passes 0.2 ns
P3   The same nets at the slow corner (224 to 295 ps) make     Moderate As P2                                                         Sign-off setup at the slow corner (run 14)
     the gated flops' clock to output 40 to 70 ps slower
P4   37% of the chain hops join flops behind two copies;       Serious  The tree builder balances the time behind each copy at its    Sign-off hold in shift at the fast corner and the
     their hold budget at the fast corner is 0.16 ns less any            clock pin; hold repair runs on both views; the release holds  hold-cell share (run 14)
     balance error between copies                                        0.08 ns in every scene
P5   A lockup latch of the second stitch on a copy of eight    Serious  When a copy has more loads than the fanout limit, the flops   Sign-off electrical fanout items (run 14)
     flops makes nine loads, over the fanout limit                       and the latch get buffers of their own
P6   scan_en needs at least 0.29 ns of early delay to every    Moderate The planned tree's nets stay open to hold repair in the       Sign-off hold in capture at the fast corner (run 14)
     SCE pin in capture at the fast corner                               capture view
P7   The tree script walks only the tree cells, so a buffer    Moderate Buffers behind copies are tree cells (buf_2, buf_4, buf_8)    The tree stage's log (run 14)
     of another cell behind a copy hides its flops from the
     register mean
P8   With less time behind gates the register mean moves       Moderate Macro clock pins stay balanced to the register mean at the    Clock reports of every mode and corner, macro mean
     earlier, and the macros' clock pins could come late                 tree stage; the clock reports give the macro mean             against the register mean (run 14)
P9   The worst gating hold at the fast corner (+0.149 ns)      Moderate Gating checks are timed by sign-off in every mode and corner  Sign-off slack (run 14)
     could fall to about +0.04 ns as copies come later
P10  Dropping the trees behind gates must not drop the TAP     Moderate Copies are selected by their cell; the multiplexer keeps its  Clock report row of tck and sign-off fanout (run 14)
     clock multiplexer's tree of 72 flops                                own tree
P11  A copy near a quadrant line can cross it when the tree    Minor    The own scan check traces each hop's clock to its quadrant    Scan check on the routed layout in make signoff
     stage legalizes again, a branch change without a latch              branch on the final layout                                    (run 14)
P12  Power recovery could resize clock, delay or tie cells     Moderate Clock cells, delay cells, ties, latches, the scan enable      The ECO log and the flow's final timing in its own
     and move skew and hold unchecked                                    tree and drivers of over 80 fF are kept; the final timing is  session (run 14)
                                                                         read in all eight scenes afterwards
P13  Regrouping tie cells between the stitches could upset     Minor    The latches' own ties are left out of the regrouping          Sign-off structure and equivalence (run 14)
     the latch ties that the second stitch removes by name
==== ========================================================= ======== ============================================================= =====================================================

The plan of the eight-lane derivative newent_flc8 (same RTL at eight
lanes, 15 macros, its own outline) was reviewed twice before its layout.
The first reading, given the requirements and the plan, found D1 to D5.
The second, given the changed plan for the floorplan, the clock tree and
the scan chains at eight lanes with the figures of its first synthesis,
found E1 to E5. Their figures are budgets from the Liberty and LEF
files and from run 14, and each case is covered by run 15.

==== ========================================================= ======== ============================================================= =====================================================
Id   Failing case                                              Severity Fix or reason for none                                        Covered by
==== ========================================================= ======== ============================================================= =====================================================
D1   Four bank pairs in a core 1,571 um tall leave about 225   Serious  A global-route trial of the placed eight-lane design decided  The trials' overflow maps and the select's worst
     um per channel, where run 14's west ends of the banks              it. Stacked pairs overflowed by 3,993 tracks at the mouths    paths (run 15); the floorplan check on newent_flc8
     already overflowed                                                 of the middle channels; lanes 6 and 7 stand apart north of
                                                                        the sums, and the column keeps channels of 311 to 420 um
D2   The bench knows fail bits of six lanes and expects        Serious  The bench takes the lane count from the configuration; the    Bench, BIST sweep and fault runs of both
     13'h1FFF; the cases' flash identifiers are six-lane                six-lane cases stay as locked; eight-lane cases come from     configurations, and the lock check (run 15)
                                                                        the model at eight lanes under names of their own
D3   Stretching run 14's tree puts the latest sink near        Serious  The tree is built from the placed eight-lane design, root at  Clock check of both blocks in every mode and
     3.0 ns and the skew near 0.76 ns                                   the register mass                                             corner (run 15)
D4   The cells setting admits three times the estimate         Claimed  Ceiling at twice the requirements' estimate, as for           Size table of run 15 and the datasheet
                                                               serious  newent_flc; the synthesized count is reported against the
                                                                        corrected plan of about 44,000
D5   The die ceiling comes from an estimate, not an outline    Moderate Kept as a backstop; the outline is held to 52% at 1.5:1 by    Floorplan check on newent_flc8 and the outline
                                                                        the floorplan check                                           derivation (run 15)
E1   A root moved east to the register mass lengthens the      Serious  None needed on the layout: the tree from the placed design    Clock check of newent_flc8, latest sink named
     path to the north-west label registers to 3.01 to 3.04             reaches every sink by 2.497 ns at the slow corner, its        (run 15)
     ns by distance                                                     latest sinks in lane 4
E2   The stated channels do not add up to the core height,     Moderate The channel table is taken from the floorplan's               Floorplan log and placement picture of newent_flc8
     and a pair with scan is about 105,200 um2, not 80,000              coordinates, and the placement is read as placed              (run 15)
E3   The longest read bus is about 1,490 um, not 750 um,       Minor    Each lane's worst bit is measured on the layout and the       Read-bus table and the select's worst paths in
     since the data pins span the bank's whole edge                     select's paths are read in the run record                     run 15
E4   Macro clock pins anywhere in the register window undo     Moderate The clock check fails any macro clock pin more than 0.15 ns   Clock check of both blocks in every mode and
     the 0.15 ns of R8 and add SRAM hold cells                          from the register mean, in every mode and corner              corner (run 15)
E5   A quadrant balance set at the tree stage does not hold    Moderate The levelling judges arrivals on the mean of the              Clock check on two layouts that differ ahead of the
     after routing                                                      placement and global-route estimates, which fitted            tree (run 15)
                                                                        routing within -0.09 to +0.14 ns; routed skew 0.297,
                                                                        0.471 and 0.363 ns
==== ========================================================= ======== ============================================================= =====================================================

The plan of ECO 1, the minimum group size made on the routed databases
of release 1.2 of both blocks, was reviewed before the ECO was written,
and found F1 to F6. Each case is covered by run 16.

==== ========================================================= ======== ============================================================= =====================================================
Id   Failing case                                              Severity Fix or reason for none                                        Covered by
==== ========================================================= ======== ============================================================= =====================================================
F1   New flops clocked from the configuration gate hold a      Serious  Each new flop takes the clock net that the patched            Sign-off equiv and rtl of both ECO configurations;
     group's eligibility through the next frame                         synthesis gives it: the minimum bits behind the               case min_change in tests/cases/eco1, which fails on
                                                                        configuration gate, the eligibility flop behind the scan      an RTL that samples eligibility from the
                                                                        parameters' gate                                              configuration (run 16)
F2   New flops in the nearest chain leave the chains out of    Serious  Each new flop enters its cheapest hop, then border flops      Scan check of the ECO's routed layout and scan shift
     balance by up to seven                                             move along paths of neighbouring chains until the 16          through 16 chains on the ECO's final netlist, both
                                                                        chains are within one flop, hops under 150 um                 blocks (run 16)
F3   The new bits' load moves the configuration gate's         Moderate The new flops get a copy of their gate of their own, by the   Per-sink arrival comparison with release 1.2 (run
     sinks by 45 to 200 ps                                              driver of a tree net with room, with a clock buffer by the    16); the copies' own loads moved their nets' sinks
                                                                        flops; the copy's tree net keeps its wires                    by 3 to 5 ps, but 41 and 24 sinks still miss 20 ps,
                                                                                                                                      listed open
F4   In the filled start no site is free, and removing fill    Moderate The start is the final filled database; fill comes out for    Sign-off frozen check of both ECO configurations and
     removes start cells; refilling adds 80,000 cells                   the edit and goes back by name and place wherever no new      the added-cell count by class (run 16)
                                                                        cell stands; fill is not counted among the added cells
F5   Changed expected outputs of errors and random_1 have no   Moderate The ECO's cases are new files under tests/cases/eco1 and      ECO configurations' bench on the patched RTL and
     place among the locked cases                                       tests/cases/eco1/lanes8, written by the patched model, with   the ECO's netlist, and the lock check (run 16)
                                                                        the filter cases beside them
F6   The mask can use up the loop's setup margin               Moderate Release 1.2's slack at the masked write enables was read      Masked-slack table, release 1.2 against the ECO,
                                                                        first (1.69 ns at least); the mask is an AND term on their    and sign-off slack of both ECO configurations (run
                                                                        early side; no cell of the start is resized or moved          16)
==== ========================================================= ======== ============================================================= =====================================================

The plan of the speed grade newent_flc8_135, the eight-lane block at
135 MHz, was reviewed before its RTL and layout changes, and found S1
to S6. Each case is covered by run 18.

==== ========================================================= ======== ============================================================= =====================================================
Id   Failing case                                              Severity Fix or reason for none                                        Covered by
==== ========================================================= ======== ============================================================= =====================================================
S1   The DOUT budget leaves out the read register's setup and  Serious  The read enable gates the read register's clock, so A_DOUT    The clock check's early window in every mode and
     the read-enable mux: a 512x64 DOUT ends near -0.13 ns              drives D directly; each read flop is placed in front of its   corner, the read-path check (each DOUT to one flop
     with the macro at the register mean                                pin; the seven 512-word macros are clocked 0.20 to 0.30 ns    within 20 um) and the DOUT table of every 512-word
                                                                        before the register mean, and their read registers' gates     macro with its slack (run 18); sign-off slack
                                                                        are delayed to the mean
S2   The example bank arrangement is run 15's trial T1, which  Serious  The example is dropped; pair channels keep the heights that   Global-route trial table and each lane's distance
     overflowed                                                         routed (315 to 417 um), and a global-route trial keeps the    to the select with its slack (run 18)
                                                                        fourth pair apart 260 um west of the column
S3   Shared RTL changes can overfill the held 120 MHz          Serious  The read-enable muxes go, and each lane registers only its    Synthesis area against run 17 and the floorplan check
     outlines                                                           frame and three interval bounds (68 flops); cells rise by     of both 120 MHz blocks in make signoff (run 18)
                                                                        10,300 and 12,600 um2 at six and eight lanes, and the blocks
                                                                        start at 52.13% and 52.38%
S4   The BIST power window runs at 8.333 ns                    Moderate The grade's BIST window comes from the main bench's idle      The grade's IR and current-density checks, with the
                                                                        BIST run at +period_ns=7.407, and its workload and group      clock period of each window in the IR report (run 18)
                                                                        windows run at the same clock
S5   The early-macro tolerance can break the skew target       Minor    A one-sided window, 0.20 to 0.30 ns before the mean, judged   The clock check, skew over every sink with the macros
                                                                        by the clock check at the slow corner                         in, every mode and corner (run 18)
S6   The list of long paths is incomplete                      Minor    The trial placement at 7.407 ns lists every endpoint within   Path-family tables of the trial before and after the
                                                                        0.5 ns by family; each family that failed, at placement or    RTL changes (run 18)
                                                                        after routing, is fixed at its cause
==== ========================================================= ======== ============================================================= =====================================================

The plan of revision C, spare cells and a metal-programmable version
field on all three levels, was reviewed before its RTL and layout
changes, and found V1 to V8. Each case is covered by run 19.

==== ========================================================= ======== ============================================================= =====================================================
Id   Failing case                                              Severity Fix or reason for none                                        Covered by
==== ========================================================= ======== ============================================================= =====================================================
V1   A spare flop with its clock pin on a tie cell breaks the  Serious  The clock and scan checks leave spares out by name and        The project's clock and scan checks on the placed and
     clock check (no arrival), the scan check (a scan flop              report them as a class; sign-off's early run on the first     final layouts, sign-off's early run of the trial
     off the chains) and may be an unclocked register                   trial placement decided whether tied clock pins pass; had     placement (constrained passed with 117 tied spare
                                                                        they not, the spare flops would take a gated leaf net         flops), and sign-off's constrained and clocks on
                                                                                                                                      every level (run 19)
V2   Three tie cells cannot carry a cluster's 27 inputs at     Serious  Four tielo cells a cluster, at most 8 loads each, with        The spare check (every input on a tie, at most 8
     the flow's limit of 8 loads                                        dont_touch tie nets so that repair never buffers them         loads) and the idle-cell report (run 19)
V3   The version field needs the TAP to change                 Serious  The TAP instantiates flc_revision and captures {version,      Sign-off's bench and gate-level run reading IDCODE
                                                                        IDCODE_VALUE[27:0]}                                           0x20F1C001, and the spare check finding the four
                                                                                                                                      revision cells and their partners (run 19)
V4   The unproved equivalence points are the accumulator's     Serious  Synthesis stays as it is; make signoff proves each level's    The equivalence checker on each final netlist in make
     12 x 5 bit products, not its add, and a synthesis                  final netlist against the RTL in the project's equivalence    signoff, with a planted fault in each product's cone,
     change would move every netlist                                    checker                                                       and sign-off's equiv and rtl (run 19)
V5   Nothing holds the grade's outline and pins                Serious  The grade is held at 418 rows and its pins at a table         lef-dropin of all three levels in make signoff, and
                                                                        written from release 1.5's abstract; release 1.5's three      the grade's die goal (run 19); from revision G, with
                                                                        abstracts are fixtures                                        427 rows, pin-edges in its place
V6   spare_COLUMN_ROW_KIND names collide within a cluster      Minor    spare_COLUMN_ROW_KIND_INDEX                                   The spare check's table of instances (run 19)
V7   The cluster was counted as 13 spare cells                 Minor    12 spare cells and four ties, 16 cells                        The spare check's count by kind (run 19)
V8   The rise in placed utilization was overstated (1.3        Minor    About 0.7 points                                              The cell-class report's spare area on each level
     points)                                                                                                                          (run 19)
==== ========================================================= ======== ============================================================= =====================================================

Revision D mends five faults seen at the ports of release 1.6: the
former's cache no longer stops on a miss and its union engine skips
redundant finds, the finalizer folds the children of one parent in a
register, a scan reads only the groups of eight slots that hold a flash,
the sweep closes flashes past 2\ :sup:`16` frames, the BIST state
crosses as one Gray code, and the restart record takes its fail bits
from the comparators. This review was made after the RTL of these
changes was written, from the requirements, the plan and a description
of the changes, and found W1 to W13. Each was then checked against the
RTL, by a simulation outside the repository where the table says so and
otherwise by reading it.

==== ========================================================= ======== ============================================================= =====================================================
Id   Failing case                                              Severity Fix or reason for none                                        Covered by
==== ========================================================= ======== ============================================================= =====================================================
W1   Events at one read and one write of the single-port sums  Moderate The finalizer folds the children of one parent in a register, Bench runs rate_lines, rate_checkerboard, rate_vees
     macros each: six interleaved one-pixel lines need exactly          one access a merged label; the case of interleaved lines      and rate_mix at 2.0 cycles an event, and
     two cycles an event, and a comb of lines on a bar or a             after a frame with many labels was mended in revision E (X1   rate_lines_after from revision E
     frame after one with many labels adds the finalizer's              to X4)
     accesses on top
W2   An eviction while the write-back register still holds an  Moderate None needed: an eviction waits until the register is free or  Reading of the RTL; the bench's rate runs compare
     unwritten word, or with every slot waiting for its fetch           written in that cycle, and a slot waiting for its word is     every output beat. Not settled by a simulation of its
                                                                        never a victim; these stalls are counted in the measured      own
                                                                        rates
W3   The frame end passes with a dirty word left in the write- Moderate None needed: the frame end waits until the register is clean  Reading of the RTL; bench runs rate_lines and
     back register, so the finalizer reads stale sums                   or leaves with its last write                                 rate_mix compare every group record. Not settled by a
                                                                                                                                      simulation of its own
W4   The frame end reaches the finalizer before the last       Serious  None needed: the frame's end operation stands in the union    Reading of the RTL; bench runs rate_checkerboard and
     union's parent write, so a merged label reads as a root            queue behind every union of the frame, and the frame end      rate_mix end frames on unions. Not settled by a
                                                                        leaves at least four cycles after the last link               simulation of its own
W5   The labeller's alias of its last union survives into a    Serious  None needed: the alias is cleared at every frame end, by      Reading of the RTL; the bench's cases and rate runs.
     later frame and joins unrelated groups                             rst_n and on restart, and labels carry the half               Not settled by a simulation of its own
W6   A scan misses the flash opened by the scan before, whose  Moderate None needed: the first slot of every unflagged group is read  A simulation outside the repository of the matcher in
     group is not yet flagged, and a new group overwrites it            and tested like any other, and the new flash lies there or    each case (a new group opens flash 1, joins flash 0,
                                                                        just above an open flash of its lane                          BIST closes it with reason 3); the lane check's scan
                                                                                                                                      assertion
W7   The restart record reads the comparators' flags live, so  Serious  None needed: the egress copies the fail bits into its own     A simulation outside the repository with the output
     a second run changes an offered record                             register on the restart pulse and ORs later runs in while it  held, three runs failing on other macros, and a
                                                                        is pending                                                    planted fault that it caught; bench run bist_trst
W8   trst_n during a run clears the input hold's copy of the   Serious  None needed: the hold also comes from the controller's state, A simulation outside the repository of trst_n across
     pending flag and raises s_axis_tready mid-run                      which stays busy until the run ends                           a run and 2 to 7 cycles after the request, and a
                                                                                                                                      planted fault that it caught; bench runs resets and
                                                                                                                                      bist_trst
W9   A start written while the TAP still reads the last run's  Moderate None needed: a start written then is held until the code has  A simulation outside the repository of writes 1 to 8
     done is taken as done at once                                      left done                                                     tck after the drop, each giving a run of its own;
                                                                                                                                      bench run bist_status
W10  rst_n during a run takes the Gray code from running       Moderate None needed: rst_n leaves the request pending, so the code    A simulation outside the repository of rst_n at four
     through done                                                       steps from running to waiting, and done comes only from a     phases of a run; bench runs resets and bist_status
                                                                        finished run
W11  trst_n during a run lets done show for one tck            Minor    None needed: a run whose request trst_n has cleared raises no A simulation outside the repository of trst_n at each
                                                                        done                                                          of the last 12 cycles of a run
W12  A clean word of an earlier frame in the write-back        Minor    None needed: the register's word is dropped at every frame    Reading of the RTL; the bench's cases. Not settled by
     register matches a reused label                                    end                                                           a simulation of its own
W13  Frame times can advance by exactly 2^15, where the        Minor    The datasheet and the comments say at most 2^15; the rule     A simulation outside the repository of a jump of
     duration rule's premise said less                                  holds for any advance below 2^16                              2^15; the model's unit tests and bench run
                                                                                                                                      duration_jumps
==== ========================================================= ======== ============================================================= =====================================================

Revision E mends two rates and one untested mutant of release 1.7:
unions of two known roots are written without a find, the finalizer is
forced onto the sums port after eight refusals, the accumulator fetches
ahead of its write-back and keeps its two newest slots on a miss of an
old label, a flash that the sweep cannot put into a close entry waits
in its bank, and the closer queues group records while the sweep's
flash records leave. This review was made after the RTL of these
changes was written, from the requirements, the plan and the changes,
and found X1 to X9. Each was then checked against the RTL, by reading
it and by the tests or simulations that the table names.

==== ========================================================= ======== ============================================================= =====================================================
Id   Failing case                                              Severity Fix or reason for none                                        Covered by
==== ========================================================= ======== ============================================================= =====================================================
X1   A union is taken without a find for a label that an       Serious  None needed: every label of a frame is written as its own     Reading of the RTL; the bench's cases and rate runs
     earlier frame of the same half had linked                          parent when the frame first uses it, and the bound on linked  compare every group record, and a measurement outside
                                                                        labels is cleared at every frame end, by rst_n and on restart the repository compared 31 shapes and 30 noise runs
                                                                                                                                      with release 1.7
X2   The finalizer waits on the sums port without bound while  Moderate It takes every cycle that the former leaves free and, after   Bench runs rate_merged and rate_lines_after; reading
     every event of the former misses                                   eight refusals in a row, the next one from a flop (port       of the RTL
                                                                        document, section 3)
X3   A second event of a label that missed arrives while its   Serious  None needed: the new slot's sums are loaded in the cycle      Reading of the RTL; bench runs workload, stress and
     new slot is loaded past the adder, so one event is lost            after the miss, and an event that hits the slot in that cycle rate_lines at their release 1.7 rates with every
     or counted twice                                                   reaches the add stage a cycle later, with the loaded sums as  record compared
                                                                        its base
X4   The replacement rank of an old label's miss is set above  Minor    None: the rank must stay at or below SLOTS - 2, which a       Open; SLOTS and the rank are fixed in the RTL
     the slots that can take it                                         comment states and nothing checks
X5   A flash that the sweep left in its bank is judged again   Serious  None needed: the configuration changes only with no end held, Reading of the RTL; bench runs sweep_every_group,
     after the configuration or the previous frame end has              the previous frame end is loaded only at the sweep, and while sweep_close, storm and sweep_overlap
     changed                                                            a later sweep runs, the older sweep's flashes are judged by
                                                                        its own frame and bounds, which the matcher holds
X6   A flash opened or joined in the frame is taken for one    Serious  None needed: such a flash has its last frame equal to the     Bench run sweep_every_group walks each frame's
     that the sweep closed                                              frame, and one due to close never has                         records; reading of the RTL
X7   BIST closes for test a flash that its sweep had closed    Moderate None needed: the matcher is idle only when no lane has a      Reading of the RTL; bench runs bist and resets
     but left in the bank, with reason 3                                flash waiting in its bank, and BIST waits for it
X8   The reads after a scan meet a scan read or a write on the Serious  None needed: they fall in the idle cycles between a scan's    The lane check asserts it and was seen to fail on a
     single-port bank                                                   last read and its write                                       copy that reads at any time
X9   A group waits without end to open a flash in a slot whose Moderate None needed: each scan again takes waiting flashes as entries A measurement outside the repository of a stalled
     closed flash never leaves                                          free, so the slot is freed in a bounded number of scans       output that forced 85 to 90 rescans; reading of the
                                                                                                                                      RTL
==== ========================================================= ======== ============================================================= =====================================================

Revision F lets a frame take labels in a half while the finalizer
still walks the frame before it there, with the words of each half in
the opposite order in every other frame, parks a walk that waits for
the matcher so that the next frame can be folded, and keeps 13 group
ends at eight lanes. This review was made after the RTL of these
changes was written, from the requirements, the plan and the changes,
and found Y1 to Y6. A simulation outside the repository that tracked
the owner of every word of the parent table and the sums over about 260
runs saw no word used by two frames but the late write of Y2. Each
finding was then checked against the RTL, by reading it and by the tests
that the table names.

==== ========================================================= ======== ============================================================= =====================================================
Id   Failing case                                              Severity Fix or reason for none                                        Covered by
==== ========================================================= ======== ============================================================= =====================================================
Y1   A frame after a frame whose roots lie at the top of its   Moderate The last frame's half is taken for that reason only when it   Bench run rate_half_choice: 2.133 before the fix,
     labels chooses that frame's half because the other half            offers at least an eighth of the labels that the other half   1.851 after (release 1.8: 2.001)
     holds the walk that the matcher paces, and waits there             offers
     for both walks (lone groups above merged rows, merged
     rows above lone groups, a comb: 2.133 cycles per event)
Y2   A fold's write to a label lands after walk_free has       Moderate walk_free holds one more label while a fold is busy, since at The finalizer write checker of make lane-check, seen
     counted that label as passed, so the next frame in the             most two labels leave the prefetch between a fold's read and  to fail before the fix on bench runs random, rate_mix
     half could have written the word                                   its write                                                     and fold_order
Y3   The port document still says that the former and the      Minor    Section 3 states the word order and the wait at a new label   Reading of the port document
     finalizer work on different halves and that the former
     waits for the half's release
Y4   The port document, the datasheet and the matcher's        Minor    11 entries at six lanes and 13 at eight, and the measured     Bench runs sweep_two_frames (69.792 and 69.728 cycles
     comment give different sizes of the group-end queue and            sweep sizes, stated once in each. The six-lane queue went     per group) and sweep_every_group
     of the sweeps that hold the group rate                             from 12 to 11 after the fix of Y2, which took the six-lane
                                                                        starting utilization to 53.01%
Y5   The datasheet's clock gate table gives the frame gate's   Minor    The row gives the parked and resumed walks and 32 flops, and  Synthesis of revision F
     old enable and 16 flops                                            the totals are counted again from synthesis
Y6   The labeller's comment on the choice of half and the      Minor    Both comments restated                                        Reading of the RTL and of the testbench
     comment of bench run rate_after_groups describe behaviour
     that the RTL no longer has
==== ========================================================= ======== ============================================================= =====================================================

Revision G lets a frame's sweep start while the flash records of the
sweep before it still leave: the lanes find the older sweep's flashes
by its own bounds and park the new sweep's closes until the older
records and group records have left. This review was made after the
RTL of the change was written, from that RTL and the datasheet, and
found Z1 to Z4. Z1 and Z2 were shown on copies of the testbench before
the fix, and each has a run of the bench now that fails on the RTL
before it. The review also worked through the moment the older sweep
leaves during a scan or the reads after it, a third sweep right after
that, holding, capture and repeated scans, close all for test, BIST,
restart, frame time wrap and the maximum-duration range, and found
them safe.

==== ========================================================= ======== ============================================================= =====================================================
Id   Failing case                                              Severity Fix or reason for none                                        Covered by
==== ========================================================= ======== ============================================================= =====================================================
Z1   A sweep that takes the last free end holds its scan, the  Serious  A sweep starts with ends held only while it does not take the Bench run sweep_hold_crossing, which stops the output
     older ends leave during it, a lane whose closes were               last free end, so a sweep scan never holds while an older     on 7c08981 at six and eight lanes
     parked shows the closer slot 0, and another lane holds             sweep leaves
     the scan on its third close: the output stops
Z2   An answer is the older end; the next sweep judges the     Serious  The first sweep after an answer waits until the closer has    Bench run sweep_after_answer, which fails on 7c08981
     older flashes by the new configuration, and their                  drained                                                       on an output beat at six and eight lanes
     records leave ahead of the answer, some with the new
     reason
Z3   The lane's comment on the marker of a held scan does not  Minor    Comment restated                                              Reading of the RTL
     hold once parked closes join the flashes left in a bank
Z4   The datasheet says the older sweep is judged by its own   Minor    True with the fix of Z2                                       Reading of the datasheet
     bounds, which an answer in between made untrue
==== ========================================================= ======== ============================================================= =====================================================

