# ------------------------------------------------------------------
# newent_flc8_135.toml   Sign-off of newent_flc8 at 135 MHz
# ------------------------------------------------------------------

include = "signoff/newent_flc8_135.limits.toml"
design  = "designs/newent_flc8_135.json"
patience = 4

[files]
synth = "build/newent_flc8_135/synth/newent_flc8.v"
def   = "build/newent_flc8_135/layout/final.def"
gds   = "build/newent_flc8_135/layout/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CLK_PERIOD_NS = "7.407" }

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]
vars = { CLK_PERIOD_NS = "7.407" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_NS = "7.407" }

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]
vars = { CLK_PERIOD_NS = "7.407" }

# ------------------------------------------------------------------
# Port budgets of the project
# ------------------------------------------------------------------
# In the functional modes the scan ports carry nothing, since scan_en
# and scan_mode hold them off; they are timed like the stream ports so
# that the first and last flop of each chain keep a check.
[[timing.port]]
name      = ["scan_*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 3.75]
output_ns = [0.0, 3.35]

# ------------------------------------------------------------------
# Scan, added by the layout
# ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are put in after the floorplan"

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------
[[crossing]]
scheme = "other"
modes  = ["shift", "capture"]
from   = ["rst_n"]
reason = "in the test modes both resets come from rst_n directly, past the synchronizers, and the tester holds rst_n steady around each capture"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bist.status_code", "u_tap.bist_request"]
reason = "BIST state as a two-bit Gray code that changes one bit per clk cycle, and the BIST request, held until that state reads done"

[[crossing]]
scheme = "reset"
modes  = ["func", "bist"]
from   = ["rst_n"]
to     = ["u_reset_sync.meta_q", "u_reset_sync.release_q"]
reason = "core reset, asserted at once and released through the synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_reset_sync.release_q"]
reason = "the synchronized core reset"

[[crossing]]
scheme = "qualified"
from   = ["u_bist.fails"]
to     = ["u_tap.fails_q"]
reason = "the fail bits are steady while the core holds done, and the TAP loads them only once the synchronized state reads done"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
to     = ["u_tap.*"]
reason = "TAP reset of the TAP's own flops, asynchronous in assertion and release as IEEE 1149.1 allows. TMS is held high at release, so the controller stays in Test-Logic-Reset"

[[crossing]]
scheme = "reset"
modes  = ["func", "bist"]
from   = ["trst_n"]
to     = ["u_bist.u_handshake_reset_sync.meta_q", "u_bist.u_handshake_reset_sync.release_q"]
reason = "TAP reset into the clk domain, asserted at once and released through the synchronizer of the BIST handshake. The flops it clears reach the rest of the core only through the synchronizers u_bist.u_start_sync and u_bist.u_pending_sync, and the restart record takes none of them"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, transparent on the low phase of the clock they follow"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
[[macro]]
name  = "RM_IHPSG13_1P_512x16_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name  = "RM_IHPSG13_2P_512x16_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/sram_models.sv"]

# ------------------------------------------------------------------
# Power at peak draw
# ------------------------------------------------------------------
# BIST on all 15 macros at once is the peak of the eight-lane block
# (runs 15 and 17). The grade takes it from the main bench at its own
# clock, since the BIST power bench runs at 120 MHz.
[power]
workload = "test=bist,period_ns=7.407"
from_ns  = "bist_start_ns"
to_ns    = "bist_end_ns"

# ------------------------------------------------------------------
# Extra bench
# ------------------------------------------------------------------
# The testbench's powerup test plays the case named powerup from the
# folder that +case_dir names; this one holds flashes across the wrap of
# the frame count, which no locked case reaches, written by
# verif/gen_frame_wrap.py from the reference model.
[[extra_bench]]
top       = "newent_flc_tb"
files     = ["tb/newent_flc_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=powerup +case_dir=tests/cases/frame_wrap/lanes8"]
defines   = { NEWENT_FLC8 = "1" }

# ------------------------------------------------------------------
# Faults planted for the project's own checks
# ------------------------------------------------------------------
[[fault]]
name    = "egress_tvalid_no_reset"
patch   = "tests/faults/egress_tvalid_no_reset.patch"
command = "make reset-check"
says    = "RESET CHECK FAIL"

# ------------------------------------------------------------------
# Goals of the project
# ------------------------------------------------------------------
# The die ceiling of the limits is a backstop; the grade's outline,
# sized from revision G's netlist at 52% and 1.5:1 (2455.20 x 1636.74
# um), holds it.
[[goal]]
figure = "die_area_um2"
max    = 4018525.0

# The sustained group rate also holds while sweeps close many flashes
# a lane (bench test sweep_close)
[[goal]]
figure = "bench_sweep_cycles_per_group"
max    = 70.0

# The sustained group rate with an open flash in every group of eight
# slots while each sweep closes the flashes of two frames before (bench
# test sweep_every_group)
[[goal]]
figure = "bench_sweep_every_group_cycles_per_group"
max    = 70.0

# The sustained event rate on frames of merged rows back to back (bench
# test rate_merged)
[[goal]]
figure = "bench_rate_merged_cycles_per_event"
max    = 2.0
