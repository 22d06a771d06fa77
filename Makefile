# ------------------------------------------------------------------
# Makefile    Build, check and sign-off rules of Newent-FLC
# ------------------------------------------------------------------

SHELL          := /bin/bash
.SHELLFLAGS    := -o pipefail -c
.DEFAULT_GOAL  := help

# ==================================================================
# Block
# ==================================================================
# BLOCK=newent_flc8 builds the eight-lane block from the same sources,
# with its settings in flow/newent_flc8.mk and flow/newent_flc8.tcl.
# LEVEL=newent_flc8_135 builds the cell newent_flc8 again as the 135 MHz
# speed grade, with flow/newent_flc8_135.mk and .tcl on top of those.
BLOCK          ?= newent_flc
LEVEL          ?= $(BLOCK)
LANES          := 6
BLOCK_DIR      := build
DESIGN_JSON    := design.json
RTL_DEFINES    :=
ifneq ($(LEVEL),newent_flc)
include flow/$(LEVEL).mk
endif
export BLOCK LEVEL

include tools/tools.mk
include flow/flow.mk

CONFIG         := signoff/$(LEVEL).toml
SIGNOFF_CORES  ?= 8

# ==================================================================
# Model and cases
# ==================================================================
.PHONY: model-test cases

model-test:
	python3 -m unittest discover -s model

# The cases are committed; this writes them again into tests/cases and
# tests/cases/lanes8 and fails when any differs or is new.
cases:
	python3 model/gen_cases.py tests/cases
	git diff --exit-code -- tests/cases
	test -z "$$(git status --porcelain --untracked-files=all -- tests/cases)"

# ==================================================================
# Sign-off command
# ==================================================================
.PHONY: bench early signoff

# The goals are judged by the whole run, since the die-area goal needs
# the layout.
BENCH_CHECKS   ?= lock,design,bench,mutants,coverage

bench:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only $(BENCH_CHECKS) --out build/signoff/$(LEVEL)-bench

early: $(LAYOUT_DIR)/detail_place.def
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $< --out build/signoff/$(LEVEL)-early

# The whole sign-off: the layout to GDS, the project's own checks, then
# the sign-off command. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS   ?=

signoff: synth finish check-timing check-floorplan check-clock check-hold check-scan check-scan-routed scan-shift scan-shift-final reset-check \
         check-spares-placed check-spares check-spares-faults equiv-final equiv-final-faults \
         ir-peak current-density current-density-faults bist-map lane-check bench-misses cell-classes idle-cells \
         pin-edges $(LEVEL_CHECKS)
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

# ==================================================================
# Continuous integration
# ==================================================================
.PHONY: ci

# The three levels run side by side, each on a third of the cores and
# each in order within itself. The
# six-lane block and the speed grade are placed; the eight-lane block at
# 120 MHz has the speed grade's RTL and is judged early on its netlist.
# Mutants and coverage run on the eight-lane block, the one level that is
# not placed here; those of the other two levels are left to the whole
# sign-off run.
# Equivalence is proved on the placed netlist, scan flops and buffers in;
# a proof that gives no answer while signoff/pending lists it open is
# printed as a listed miss (tools/README.rst).
# The listed misses of the bench run on every level, each judged a rate
# miss under its pending item.
# The spare check runs on both placed levels, with its planted faults.
CI_CPUS        ?= 0-4 5-9 10-14
CI_CORES       ?= 5

ci:
	$(MAKE) -j3 --output-sync=recurse ci-newent_flc ci-newent_flc8 ci-newent_flc8_135

ci-newent_flc:
	$(MAKE) -j1 ci-placed BLOCK=newent_flc LEVEL=newent_flc TOOL_CPUS=$(word 1,$(CI_CPUS)) POWER_CPUS=$(word 1,$(CI_CPUS)) SIGNOFF_CORES=$(CI_CORES) \
	    BENCH_CHECKS=lock,design,bench

ci-newent_flc8:
	$(MAKE) -j1 ci-netlist BLOCK=newent_flc8 LEVEL=newent_flc8 TOOL_CPUS=$(word 2,$(CI_CPUS)) SIGNOFF_CORES=$(CI_CORES)

ci-newent_flc8_135:
	$(MAKE) -j1 ci-grade LEVEL=newent_flc8_135 TOOL_CPUS=$(word 3,$(CI_CPUS)) SIGNOFF_CORES=$(CI_CORES) \
	    BENCH_CHECKS=lock,design,bench

.PHONY: ci-newent_flc ci-newent_flc8 ci-newent_flc8_135 ci-placed ci-netlist ci-grade

ci-placed: model-test cases bench bench-misses reset-check place check-scan check-spares-placed check-spares-faults scan-shift early
	$(MAKE) equiv-final EQUIV_FINAL_NETLIST=$(LAYOUT_VERILOG)
	python3 scripts/current_density.py --self-test --tech-lef $(KIT_TECH_LEF)

ci-netlist: bench bench-misses synth
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(SYNTH_DIR)/$(BLOCK).v --out build/signoff/$(LEVEL)-early

ci-grade: bench bench-misses place check-scan check-spares-placed check-spares-faults early

help:
	@echo "make ci          model tests, cases, bench, mutants and coverage, flow through placement,"
	@echo "                 equivalence, early sign-off and the floorplan check, three levels at once"
	@echo "LEVEL=newent_flc8_135  any target for the 135 MHz speed grade of newent_flc8"
	@echo "make synth       synthesis (LANES=N for another lane count)"
	@echo "make place       floorplan, grid, scan flops and placement"
	@echo "make equiv       synthesized netlist against the RTL"
	@echo "make equiv-final final netlist through the synthesized one (EQUIV_FINAL_NETLIST for another)"
	@echo "make finish      clock tree, routing and GDS in $(LAYOUT_DIR)/"
	@echo "make signoff     layout to GDS, own checks and the whole sign-off run"
	@echo "make ir-peak     IR drop at 1.25 times peak draw, from BIST and workload runs of the final netlist"
	@echo "make current-density  grid current density from the IR solutions, against the LEF's DC limits"
	@echo "make bist-map    BIST fail bit of each macro, corrupted alone, on the final netlist"
	@echo "make lane-check  every bench run on the RTL with each lane's bank writes checked"
	@echo "make bench-misses  the listed misses of the bench, each judged a rate miss still pending"
