# ------------------------------------------------------------------
# newent_flc.toml    Sign-off configuration of Newent-FLC
# ------------------------------------------------------------------

include = "signoff/newent_flc.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/synth/newent_flc.v"
def   = "build/layout/final.def"
gds   = "build/layout/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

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
# The sustained group rate also holds while sweeps close many flashes
[[goal]]
figure = "bench_storm_cycles_per_group"
max    = 70.0
