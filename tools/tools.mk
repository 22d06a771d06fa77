# ------------------------------------------------------------------
# tools.mk    Synthesis and equivalence rules for the root Makefile
# ------------------------------------------------------------------

# ==================================================================
# Settings
# ==================================================================
LANES           ?= 6
BLOCK           ?= newent_flc
BLOCK_DIR       ?= build
RTL_DEFINES     ?=
TOOL_THREADS    ?= 8
TOOL_CPUS       ?= 0-7
SYNTH_DIR       ?= $(BLOCK_DIR)/synth
SYNTH_SDC       ?= constraints/func.sdc
SYNTH_EFFORT    ?= medium
SYNTH_KEEP      ?=
TB_DIR          ?= tb
RTL_FILES       ?= rtl/flc_pkg.sv $(filter-out rtl/flc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS     := $(wildcard constraints/*.sdc)

KIT_REF         := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS          := RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist \
                   RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
SLOW_LIBS       := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

PINNED          := taskset -c $(TOOL_CPUS)

# ==================================================================
# Synthesis
# ==================================================================
.PHONY: synth synth-lanes-%

synth: $(SYNTH_DIR)/$(BLOCK).v

# The RTL is copied first, so the netlist and the equivalence reference
# are built from the same text even while the sources are edited.
RTL_COPY         = $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES)))

$(SYNTH_DIR)/$(BLOCK).v: tools/synth.tcl $(RTL_FILES) $(CONSTRAINTS)
	rm -rf $(SYNTH_DIR)/rtl
	mkdir -p $(SYNTH_DIR)/rtl
	cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	$(PINNED) gatesyn tools/synth.tcl top=$(BLOCK) lanes=$(LANES) defines=$(subst $(space),$(comma),$(strip $(RTL_DEFINES))) out=$(SYNTH_DIR) threads=$(TOOL_THREADS) \
	    sdc=$(SYNTH_SDC) effort=$(SYNTH_EFFORT) keep=$(SYNTH_KEEP) $(RTL_COPY) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log >> $(SYNTH_DIR)/cells.txt
	cat $(SYNTH_DIR)/cells.txt

# The units kept apart, for the size table by unit
UNIT_MODULES    := flc_ingress,flc_former,flc_finalizer,flc_matcher,flc_lane,flc_closer,flc_egress,flc_bist,flc_tap

.PHONY: synth-units

synth-units:
	$(MAKE) synth SYNTH_DIR=$(BLOCK_DIR)/synth_units SYNTH_KEEP=$(UNIT_MODULES)
	python3 scripts/unit_sizes.py $(BLOCK_DIR)/synth_units/$(BLOCK).v --top $(BLOCK) \
	    --liberty $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Other lane counts go to folders of their own, for the size table.
synth-lanes-%:
	$(MAKE) synth LANES=$* SYNTH_DIR=$(BLOCK_DIR)/synth_lanes$*

# ==================================================================
# Equivalence of the netlist against the RTL
# ==================================================================
# The checker refuses paths through links and inputs in its own
# folder, so it runs in the resolved folder with its inputs in in/.
# Scan outputs are taken off both sides; the layout rewires them. The
# layout's copies of clock gates are folded back into their gates once
# their inputs are seen to be the same.
EQUIV_NETLIST   ?= $(SYNTH_DIR)/$(BLOCK).v
EQUIV_HINTS     ?= $(SYNTH_DIR)/stages
EQUIV_WALL_S    ?= 3600
EQUIV_DIR        = $(SYNTH_DIR)/equiv
comma           := ,
space           := $(subst ,, )
EQUIV_LIBERTY    = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SLOW_LIBS),'$(lib)')))

# Reference, netlist copy and job, given the netlist and the folder
define equiv_inputs
	rm -rf $(2)
	mkdir -p $(2)/in
	$(PINNED) gatesyn ref --top $(BLOCK) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix -D,$(RTL_DEFINES)) -G LANES=$(LANES) --later-errors \
	    --remove-port scan_out --findings $(2)/in/ref.findings \
	    -o $(2)/in/ref.v $(RTL_COPY) > $(2)/ref.log 2>&1 \
	    || { tail -n 30 $(2)/ref.log; exit 1; }
	python3 tools/eqcheck/drop_ports.py $(1) $(2)/net_ports.v \
	    --top $(BLOCK) --port scan_out
	python3 tools/eqcheck/merge_gate_copies.py $(2)/net_ports.v $(2)/in/net.v
	cp -r $(EQUIV_HINTS) $(2)/in/hints
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@HINTS@|'in/hints'|" \
	    -e "s|@TOP@|$(BLOCK)|" -e "s|@THREADS@|$(TOOL_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" \
	    tools/eqcheck/job.yaml.in > $(2)/job.yaml
endef

# Only exit 0 with every compare point proved passes. The folder and
# what the reference was written from are given.
define equiv_run
	cd $$(readlink -f $(1)) && $(PINNED) eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -n 15 run.log; \
	    if [ $$status -ne 0 ]; then echo "equiv: eqcheck exit $$status, not proved"; exit 1; fi
	python3 tools/eqcheck/proof_summary.py --golden '$(2)' $(1)/report.json
endef

define equiv_proof
	$(call equiv_inputs,$(1),$(2))
	$(call equiv_run,$(2),RTL)
endef

.PHONY: equiv equiv-final equiv-final-faults

equiv: $(EQUIV_NETLIST)
	$(call equiv_proof,$(EQUIV_NETLIST),$(EQUIV_DIR))

# ==================================================================
# Equivalence of the final netlist
# ==================================================================
# The final netlist, with clock trees, hold and repair buffers, lockup
# latches, rewired chains, tie, spare and antenna cells, is proved in
# two steps: the synthesized netlist against the RTL, with the job of
# make equiv, and the final netlist against the synthesized netlist.
# Both must pass. The final netlist against the RTL directly gives no
# answer, since no relation between their registers is found. Only
# scan_out is taken off the final netlist, and the clock gate copies
# stay, because the registers are free in the second step.
LAYOUT_DIR            ?= $(BLOCK_DIR)/layout
EQUIV_FINAL_NETLIST   ?= $(LAYOUT_DIR)/final.v
EQUIV_FINAL_DIR        = $(SYNTH_DIR)/equiv_final
EQUIV_FINAL_WALL_S    ?= 900
SYNTH_NETLIST          = $(SYNTH_DIR)/$(BLOCK).v

# Synthesized netlist, layout netlist copy and job, given the layout
# netlist and the folder
define equiv_netlist_inputs
	rm -rf $(2)
	mkdir -p $(2)/in
	python3 tools/eqcheck/drop_ports.py $(SYNTH_NETLIST) $(2)/in/synth.v --top $(BLOCK) --port scan_out
	python3 tools/eqcheck/drop_ports.py $(1) $(2)/in/net.v --top $(BLOCK) --port scan_out
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@TOP@|$(BLOCK)|" -e "s|@THREADS@|$(TOOL_THREADS)|" \
	    -e "s|@WALL@|$(EQUIV_FINAL_WALL_S)|" tools/eqcheck/netlist_job.yaml.in > $(2)/job.yaml
endef

equiv-final: $(EQUIV_FINAL_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_FINAL_DIR)
	$(call equiv_proof,$(SYNTH_NETLIST),$(EQUIV_FINAL_DIR)/rtl)
	$(call equiv_netlist_inputs,$(EQUIV_FINAL_NETLIST),$(EQUIV_FINAL_DIR)/synth)
	$(call equiv_run,$(EQUIV_FINAL_DIR)/synth,synthesized netlist)
	@echo "equiv: PASS, $(SYNTH_NETLIST) proved against the RTL and $(EQUIV_FINAL_NETLIST) against $(SYNTH_NETLIST)"

# One gate in the cone of an accumulator bit of each kind is given
# another function, in a copy of the synthesized netlist checked against
# the RTL and in a copy of the final netlist checked against the
# synthesized netlist, and each proof must end in a difference. No
# answer or a refused input fails the rule.
EQUIV_FAULT_REGISTERS ?= u_former.u_accum.p1_row_low_q[8] u_former.u_accum.p1_col_low_q[8]
EQUIV_FAULT_DIR        = $(SYNTH_DIR)/equiv_final_faults
fault_name             = $(subst [,_,$(subst ],,$(notdir $(subst .,/,$(1)))))

# Planted fault judged, given the folder
define equiv_fault_run
	cd $$(readlink -f $(1)) && $(PINNED) eqcheck --config job.yaml > run.log 2>&1; \
	    echo "equiv: eqcheck exit $$? on the planted fault"; tail -n 1 run.log
	python3 tools/eqcheck/proof_summary.py --expect-difference $(1)/report.json
endef

# Both planted faults of one register, given the register and the folder
define equiv_fault
	python3 tools/eqcheck/plant_fault.py $(SYNTH_NETLIST) $(2)_synth.v --register '$(1)'
	$(call equiv_inputs,$(2)_synth.v,$(2)_synth)
	$(call equiv_fault_run,$(2)_synth)
	python3 tools/eqcheck/plant_fault.py $(EQUIV_FINAL_NETLIST) $(2)_final.v --register '$(1)'
	$(call equiv_netlist_inputs,$(2)_final.v,$(2)_final)
	$(call equiv_fault_run,$(2)_final)

endef

equiv-final-faults: $(EQUIV_FINAL_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_FAULT_DIR)
	mkdir -p $(EQUIV_FAULT_DIR)
	$(foreach register,$(EQUIV_FAULT_REGISTERS),$(call equiv_fault,$(register),$(EQUIV_FAULT_DIR)/$(call fault_name,$(register))))

# ==================================================================
# Four-state reset check
# ==================================================================
# The simulator runs four-state, with the kit's own cell models, so a
# control output that reset leaves unknown shows as x.
KIT_VERILOG     := $(KIT_REF)/sg13g2_stdcell/verilog
SIM_DIR         ?= $(BLOCK_DIR)/sim
SIM_DEFINES      = $(addprefix -D,$(RTL_DEFINES))
SIM_MODELS       = $(TB_DIR)/sram_models.sv -v $(KIT_VERILOG)/sg13g2_udp.v -v $(KIT_VERILOG)/sg13g2_stdcell.v

.PHONY: reset-check

reset-check:
	mkdir -p $(SIM_DIR)
	$(PINNED) poppy sim $(SIM_DEFINES) $(RTL_FILES) $(SIM_MODELS) $(TB_DIR)/reset_check_tb.sv --top reset_check_tb -nospecify --seed 1 \
	    > $(SIM_DIR)/reset_check.log 2>&1; status=$$?; tail -n 3 $(SIM_DIR)/reset_check.log; \
	    grep -q '^RESET CHECK PASS' $(SIM_DIR)/reset_check.log && [ $$status -eq 0 ]

# ==================================================================
# Lane bank writes and finalizer writes, checked inside the design
# ==================================================================
# Every bench run on the RTL, four-state, with checkers bound into each
# lane and into the finalizer, at the level's clock (its runs carry
# +period_ns). The sign-off bench may not reach inside the design, so
# the checkers stay out of it and run here.
LANE_CHECK_DIR  ?= $(SIM_DIR)/lane_check

.PHONY: lane-check

lane-check:
	rm -rf $(LANE_CHECK_DIR)
	mkdir -p $(LANE_CHECK_DIR)
	python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' \
	    > $(LANE_CHECK_DIR)/runs.txt
	failed=0; run=0; \
	while read -r plusargs; do \
	    run=$$((run + 1)); \
	    $(PINNED) poppy sim $(SIM_DEFINES) $(RTL_FILES) $(SIM_MODELS) $(TB_DIR)/newent_flc_tb.sv $(TB_DIR)/lane_write_check.sv $(TB_DIR)/walk_write_check.sv \
	        --top newent_flc_tb -nospecify --seed 1 --threads $(TOOL_THREADS) $$plusargs $(if $(CLK_PERIOD_NS),,+period_ns=8.333) \
	        > $(LANE_CHECK_DIR)/run$$run.log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(LANE_CHECK_DIR)/run$$run.log)" = "BENCH PASS" ]; then \
	        echo "pass $$plusargs"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL $$plusargs (exit $$status, $(LANE_CHECK_DIR)/run$$run.log)"; \
	    fi; \
	done < $(LANE_CHECK_DIR)/runs.txt; \
	if [ $$failed -ne 0 ] || [ $$run -eq 0 ]; then echo "LANE CHECK FAIL: $$failed of $$run runs"; exit 1; fi; \
	echo "LANE CHECK PASS: $$run runs"

# ==================================================================
# Listed misses of the bench
# ==================================================================
# Runs of the bench that fail a rate check while signoff/pending holds
# the target open, listed in verif/bench_misses.txt and kept out of the
# sign-off bench. Each must still fail on its rate checks alone, with
# every output beat matched, at the level's lane count and clock.
BENCH_MISSES    ?= verif/bench_misses.txt
MISS_DIR        ?= $(SIM_DIR)/misses
MISS_LANES       = $(if $(filter NEWENT_FLC8,$(RTL_DEFINES)),eight,six)
MISS_PERIOD      = +period_ns=$(if $(CLK_PERIOD_NS),$(CLK_PERIOD_NS),8.333)

.PHONY: bench-misses

bench-misses:
	rm -rf $(MISS_DIR)
	mkdir -p $(MISS_DIR)
	python3 scripts/bench_misses.py --self-test > $(MISS_DIR)/self_test.log; status=$$?; tail -n 1 $(MISS_DIR)/self_test.log; \
	    [ $$status -eq 0 ]
	python3 scripts/bench_misses.py runs $(BENCH_MISSES) --lanes $(MISS_LANES) > $(MISS_DIR)/runs.txt
	run=0; \
	while read -r plusargs; do \
	    run=$$((run + 1)); \
	    $(PINNED) poppy sim $(SIM_DEFINES) $(RTL_FILES) $(SIM_MODELS) $(TB_DIR)/newent_flc_tb.sv \
	        --top newent_flc_tb -nospecify --seed 1 --threads $(TOOL_THREADS) $$plusargs $(MISS_PERIOD) \
	        > $(MISS_DIR)/run$$run.log 2>&1; \
	done < $(MISS_DIR)/runs.txt
	python3 scripts/bench_misses.py judge $(BENCH_MISSES) --lanes $(MISS_LANES) --logs $(MISS_DIR)

include tools/power.mk
include tools/bist.mk
