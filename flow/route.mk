# ------------------------------------------------------------------
# route.mk    Clock tree, routing and final layout rules
# ------------------------------------------------------------------

# ==================================================================
# Settings
# ==================================================================
CLOCK_MODES     ?= func bist shift capture
CLOCK_CORNERS   ?= slow fast
CLOCK_DEF       ?= $(LAYOUT_DIR)/final.def
HOLD_DEF        ?= $(LAYOUT_DIR)/final.def
CLASSES_DEF     ?= $(LAYOUT_DIR)/final.def
KLAYOUT         ?= klayout
KIT_LEFS         = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef

# Global route leaves single tracks over capacity on gcell edges along
# the west ends of the banks, which detailed routing cleared with no
# violation at 7 (runs/05) and at 14 (runs/14); more than this stops
# the flow.
ROUTE_OVERFLOW_LIMIT ?= 16
ROUTE_ENV        = $(LAYOUT_ENV) CTS_ARGS="$(CTS_ARGS)" ROUTE_OVERFLOW_LIMIT=$(ROUTE_OVERFLOW_LIMIT)

# One stage: script, log, and the last lines of the log on failure
define route_stage
	mkdir -p $(LAYOUT_DIR)
	$(ROUTE_ENV) $(PINNED) $(PNR) -exit -threads $(LAYOUT_THREADS) $(1) > $(LAYOUT_DIR)/$(2).log 2>&1 \
	    || { tail -n 30 $(LAYOUT_DIR)/$(2).log; rm -f $(LAYOUT_DIR)/$(2).odb; exit 1; }
endef

# ==================================================================
# Stages
# ==================================================================
.PHONY: cts global-route route eco finish

cts: $(LAYOUT_DIR)/cts.odb

global-route: $(LAYOUT_DIR)/global_route.odb

route: $(LAYOUT_DIR)/route.odb

eco: $(LAYOUT_DIR)/eco.odb

finish: $(LAYOUT_DIR)/final.gds

$(LAYOUT_DIR)/cts.odb: flow/cts.tcl flow/fanout_plan.tcl flow/clock_balance.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/detail_place.odb
	$(call route_stage,flow/cts.tcl,cts)
	grep -E '^(Clock|worst slack|tns|Design area)' $(LAYOUT_DIR)/cts.log

# The stage fails after saving when the route overflows, so that
# detailed routing never starts on one.
$(LAYOUT_DIR)/global_route.odb: flow/global_route.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/cts.odb
	$(call route_stage,flow/global_route.tcl,global_route)
	grep -E '^(Overflow|worst slack|tns|Design area)' $(LAYOUT_DIR)/global_route.log

$(LAYOUT_DIR)/route.odb: flow/route.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/global_route.odb
	$(call route_stage,flow/route.tcl,route)
	grep -E '^(worst slack|tns|Design area)' $(LAYOUT_DIR)/route.log

# The routed layout extracted as sign-off extracts it, in OpenROAD
$(LAYOUT_DIR)/route_rcx.spef: flow/rcx.tcl flow/extraction.tcl flow/settings.tcl $(LAYOUT_DIR)/route.odb
	RCX_DEF=$(LAYOUT_DIR)/route.def RCX_SPEF=$@ $(PINNED) openroad -no_splash -threads $(LAYOUT_THREADS) -exit \
	    flow/rcx.tcl > $(LAYOUT_DIR)/route_rcx.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/route_rcx.log; rm -f $@; exit 1; }

# Timing repair on the routed layout in every mode and corner. The
# stage fails after saving when the router leaves a violation.
$(LAYOUT_DIR)/eco.odb: flow/eco.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/route.odb $(LAYOUT_DIR)/route_rcx.spef
	$(call route_stage,flow/eco.tcl,eco)
	grep -E '^(Before ECO|After ECO|ECO: |ECO [a-z ]+: [0-9]+ |ECO run time)' $(LAYOUT_DIR)/eco.log

# The repaired layout extracted as sign-off extracts it
$(LAYOUT_DIR)/eco_rcx.spef: flow/rcx.tcl flow/extraction.tcl flow/settings.tcl $(LAYOUT_DIR)/eco.odb
	RCX_DEF=$(LAYOUT_DIR)/eco.def RCX_SPEF=$@ $(PINNED) openroad -no_splash -threads $(LAYOUT_THREADS) -exit \
	    flow/rcx.tcl > $(LAYOUT_DIR)/eco_rcx.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/eco_rcx.log; rm -f $@; exit 1; }

# The flow's own timing of the result, every mode at both corners, in a
# session of its own
$(LAYOUT_DIR)/final_timing.rpt: flow/final_timing.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/eco.odb $(LAYOUT_DIR)/eco_rcx.spef
	$(LAYOUT_ENV) $(PINNED) $(PNR) -exit -threads $(LAYOUT_THREADS) flow/final_timing.tcl \
	    > $(LAYOUT_DIR)/final_timing.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/final_timing.log; rm -f $@; exit 1; }

$(LAYOUT_DIR)/final.def: flow/finish.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/eco.odb
	$(call route_stage,flow/finish.tcl,finish)

# The stage writes its netlist beside the DEF
$(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/final.def
	test -f $@

$(LAYOUT_DIR)/final.gds: flow/merge_gds.py $(LAYOUT_DIR)/final.def
	$(PINNED) $(KLAYOUT) -zz -r flow/merge_gds.py -rd def=$(LAYOUT_DIR)/final.def -rd gds=$@ \
	    > $(LAYOUT_DIR)/merge_gds.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/merge_gds.log; rm -f $@; exit 1; }
	tail -n 3 $(LAYOUT_DIR)/merge_gds.log

# ==================================================================
# Own checks
# ==================================================================
# Clock insertion delay and skew in every mode and corner, the share
# of hold cells, the cells by class and idle cells, on the routed
# layout unless CLOCK_DEF, HOLD_DEF and CLASSES_DEF name another.
.PHONY: check-clock check-hold cell-classes idle-cells check-timing

CLOCK_REPORTS    = $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS), \
                   $(LAYOUT_DIR)/clock_$(mode)_$(corner).rpt))

check-clock: $(CLOCK_REPORTS)
	grep -h -E '^(PASS|FAIL|OPEN)' $^

$(LAYOUT_DIR)/clock_%.rpt: scripts/clock_report.tcl $(CLOCK_DEF) signoff/pending
	DEF=$(CLOCK_DEF) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) REPORT=$@ \
	    $(PINNED) $(PNR) -exit -threads $(LAYOUT_THREADS) scripts/clock_report.tcl > $(@:.rpt=.log) 2>&1 \
	    || { tail -n 5 $(@:.rpt=.log); grep -h FAIL $@; mv $@ $@.failed; exit 1; }

check-hold: $(HOLD_DEF)
	python3 scripts/hold_share.py $(HOLD_DEF) $(foreach lef,$(KIT_LEFS),--lef '$(lef)')

# A spare cell of another master than its name gives must find no class.
cell-classes: $(CLASSES_DEF)
	! python3 scripts/cell_classes.py tests/cases/cell_classes_spare_bad.def $(foreach lef,$(KIT_LEFS),--lef '$(lef)') \
	    > $(LAYOUT_DIR)/cell_classes_spare_bad.log
	grep -q 'no class for spare_0_0_inv_1' $(LAYOUT_DIR)/cell_classes_spare_bad.log
	python3 scripts/cell_classes.py $(CLASSES_DEF) $(foreach lef,$(KIT_LEFS),--lef '$(lef)')

# Clock gates that reach no register, repeaters on tie nets and
# repeaters without a load, after a run on planted faults
idle-cells: $(CLASSES_DEF)
	python3 scripts/idle_cells.py --self-test
	python3 scripts/idle_cells.py $(CLASSES_DEF)

check-timing: $(LAYOUT_DIR)/final_timing.rpt
	cat $<
	grep -q '^PASS final timing' $<

# ==================================================================
# Early macros and read paths
# ==================================================================
# The clock check again with the early window moved 0.15 ns further
# out, which the final layout must fail; the read-path check with a
# reach of 1 um, likewise.
.PHONY: check-clock-faults macro-paths macro-paths-faults

MACRO_PATH_MODES ?= func bist
MACRO_PATH_DIR    = $(LAYOUT_DIR)/macro_paths

check-clock-faults: scripts/clock_report.tcl $(CLOCK_DEF)
	mkdir -p $(LAYOUT_DIR)/clock_faults
	! DEF=$(CLOCK_DEF) MODE=func CORNER=slow REPORT=$(LAYOUT_DIR)/clock_faults/window.rpt EARLY_WINDOW="0.35 0.45" \
	    $(PINNED) $(PNR) -exit -threads $(LAYOUT_THREADS) scripts/clock_report.tcl > $(LAYOUT_DIR)/clock_faults/window.log 2>&1
	grep -m 3 'FAIL clock func slow: clk early macro pin' $(LAYOUT_DIR)/clock_faults/window.rpt

macro-paths: scripts/macro_paths.tcl $(LAYOUT_DIR)/final.def
	mkdir -p $(MACRO_PATH_DIR)
	for mode in $(MACRO_PATH_MODES); do \
	    DEF=$(LAYOUT_DIR)/final.def SPEF=$(LAYOUT_DIR)/eco_rcx_slow.spef MODE=$$mode REPORT=$(MACRO_PATH_DIR)/$$mode.rpt \
	        $(PINNED) $(PNR) -exit -threads $(LAYOUT_THREADS) scripts/macro_paths.tcl > $(MACRO_PATH_DIR)/$$mode.log 2>&1 \
	        || { tail -n 5 $(MACRO_PATH_DIR)/$$mode.log; exit 1; }; \
	    grep -E '^(PASS|FAIL)' $(MACRO_PATH_DIR)/$$mode.rpt; \
	done

macro-paths-faults: scripts/macro_paths.tcl $(LAYOUT_DIR)/final.def
	mkdir -p $(MACRO_PATH_DIR)/faults
	! DEF=$(LAYOUT_DIR)/final.def SPEF=$(LAYOUT_DIR)/eco_rcx_slow.spef MODE=func DOUT_REACH=1 \
	    REPORT=$(MACRO_PATH_DIR)/faults/reach.rpt \
	    $(PINNED) $(PNR) -exit -threads $(LAYOUT_THREADS) scripts/macro_paths.tcl > $(MACRO_PATH_DIR)/faults/reach.log 2>&1
	grep -m 3 'FAIL macro paths func: .* over 1.0' $(MACRO_PATH_DIR)/faults/reach.rpt

# ==================================================================
# Current density of the supply grid
# ==================================================================
# The currents of the IR check's grid solutions at 1.25 times each
# window's draw, against the technology LEF's DC average limits. The
# self-test fails a thinned strap and a scaled limit on a small grid;
# the faults target runs the check on the block's own solutions with
# the limits scaled to a fifth, and passes only when that fails.
.PHONY: current-density current-density-faults

KIT_TECH_LEF     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
CURRENT_DENSITY  = python3 scripts/current_density.py --tech-lef $(KIT_TECH_LEF) --cell-lef $(word 1,$(KIT_LEFS)) \
                   --macro-lef $(wordlist 2,$(words $(KIT_LEFS)),$(KIT_LEFS)) --ir-dir $(IR_PEAK_DIR)

current-density: ir-peak scripts/current_density.py
	python3 scripts/current_density.py --self-test --tech-lef $(KIT_TECH_LEF)
	$(CURRENT_DENSITY) --def $(IR_PEAK_DEF) --out $(IR_PEAK_DIR)/current_density.txt

current-density-faults: ir-peak scripts/current_density.py
	rm -rf $(IR_PEAK_DIR)/faults
	mkdir -p $(IR_PEAK_DIR)/faults
	! $(CURRENT_DENSITY) --def $(IR_PEAK_DEF) --limit-scale 0.2 --out $(IR_PEAK_DIR)/faults/scaled.txt \
	    > $(IR_PEAK_DIR)/faults/scaled.log
	grep -E '^FAIL current_density: .* over 100% of the DC average limit' $(IR_PEAK_DIR)/faults/scaled.log
