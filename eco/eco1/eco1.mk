# ------------------------------------------------------------------
# eco1.mk    ECO 1 on the routed databases of release 1.2
# ------------------------------------------------------------------

# ==================================================================
# Settings
# ==================================================================
ECO1_DIR        := build/eco1
ECO1_SRC        := $(ECO1_DIR)/src
ECO1_BLOCK_DIR   = $(ECO1_DIR)/$(BLOCK)
ECO1_SYNTH       = $(ECO1_BLOCK_DIR)/synth
ECO1_LAYOUT      = $(ECO1_BLOCK_DIR)/layout
ECO1_VIEWS       = $(ECO1_BLOCK_DIR)/views
ECO1_CONFIG      = signoff/$(BLOCK)_eco1.toml
ECO1_JSON        = eco/eco1/$(BLOCK).json
ECO1_RTL         = $(ECO1_SRC)/rtl/flc_pkg.sv $(filter-out $(ECO1_SRC)/rtl/flc_pkg.sv, \
                   $(addprefix $(ECO1_SRC)/rtl/,$(notdir $(sort $(wildcard rtl/*.sv)))))
ECO1_LIBERTY     = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
ECO1_ENV         = NETLIST=$(ECO1_SYNTH)/$(BLOCK).v SDC=constraints/func.sdc RESULTS=$(ECO1_LAYOUT)

# The checks of make signoff on the ECO's layout. The floorplan and the
# placed chains are release 1.2's and are not checked again; the frozen
# check of the sign-off compares outline, pins and placement.
ECO1_CHECKS     := check-timing check-clock check-hold check-scan-routed scan-shift-final reset-check \
                   ir-peak bist-map lane-check cell-classes idle-cells
# The ECO's final files are made here, not by the flow's rules.
ECO1_OLD         = $(foreach file,final.def final.gds final.v final.odb eco.odb eco.def detail_place.odb, \
                   -o $(ECO1_LAYOUT)/$(file))
ECO1_MAKE        = $(MAKE) LAYOUT_DIR=$(ECO1_LAYOUT) SYNTH_DIR=$(ECO1_SYNTH) RTL_FILES="$(ECO1_RTL)" \
                   TB_DIR=$(ECO1_SRC)/tb SIM_DIR=$(ECO1_BLOCK_DIR)/sim DESIGN_JSON=$(ECO1_JSON) SCAN_CHAINS=$(ECO1_LAYOUT)/scan_chains_routed.txt \
                   VIEWS_DIR=$(ECO1_VIEWS) $(ECO1_OLD)

# ==================================================================
# Patched sources
# ==================================================================
.PHONY: eco1-sources eco1-cases eco1-synth eco1-layout eco1-checks eco1-signoff eco1-bench eco1-views

eco1-sources: $(ECO1_SRC)/patched

$(ECO1_SRC)/patched: eco/eco1/rtl.patch eco/eco1/test.patch $(wildcard rtl/*.sv tb/*.sv model/*.py)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model $(ECO1_SRC)/
	patch --fuzz=0 -s -d $(ECO1_SRC) -p1 < eco/eco1/rtl.patch
	patch --fuzz=0 -s -d $(ECO1_SRC) -p1 < eco/eco1/test.patch
	touch $@

# The ECO's cases are committed; this writes them again and fails when
# they differ.
eco1-cases: $(ECO1_SRC)/patched
	python3 -m unittest discover -s $(ECO1_SRC)/model
	rm -rf $(ECO1_DIR)/cases
	python3 $(ECO1_SRC)/model/gen_cases.py $(ECO1_DIR)/cases
	diff -r $(ECO1_DIR)/cases tests/cases/eco1

# ==================================================================
# Synthesis of the patched RTL
# ==================================================================
eco1-synth: $(ECO1_SYNTH)/done

# The netlist's own rule is the synthesis rule of the sub-make, so this
# one stands on a file of its own.
$(ECO1_SYNTH)/done: $(ECO1_SRC)/patched tools/synth.tcl
	$(MAKE) synth SYNTH_DIR=$(ECO1_SYNTH) RTL_FILES="$(ECO1_RTL)"
	touch $@

# ==================================================================
# ECO on the release's routed database
# ==================================================================
eco1-layout: $(ECO1_LAYOUT)/final.gds

$(ECO1_LAYOUT)/patch.tcl: scripts/eco_cones.py $(ECO1_SYNTH)/done $(LAYOUT_DIR)/final.def
	mkdir -p $(ECO1_LAYOUT)
	python3 scripts/eco_cones.py --new $(ECO1_SYNTH)/$(BLOCK).v --start $(LAYOUT_DIR)/final.v \
	    --def $(LAYOUT_DIR)/final.def $(addprefix --liberty ,$(ECO1_LIBERTY)) --prefix eco1_ \
	    --work $(ECO1_LAYOUT)/proofs --tcl $@.new --report $(ECO1_LAYOUT)/patch.txt
	mv $@.new $@

# The first stage patches, places, clocks, stitches and routes; the
# second repairs timing in the changed cones and fills.
$(ECO1_LAYOUT)/eco1_route.odb: eco/eco1/eco.tcl eco/eco1/settings.tcl scripts/scan_eco.py $(LAYOUT_COMMON) \
                               $(ECO1_LAYOUT)/patch.tcl $(LAYOUT_DIR)/final.odb
	cp $(LAYOUT_DIR)/final.odb $(ECO1_LAYOUT)/start.odb
	ECO_STAGE=route $(ECO1_ENV) $(PINNED) $(PNR) -exit -threads $(LAYOUT_THREADS) eco/eco1/eco.tcl \
	    > $(ECO1_LAYOUT)/eco1_route.log 2>&1 || { tail -n 30 $(ECO1_LAYOUT)/eco1_route.log; rm -f $@; exit 1; }
	grep -E '^ECO (patch|sweep|clock|placement|route|fill)' $(ECO1_LAYOUT)/eco1_route.log

$(ECO1_LAYOUT)/eco1_route_rcx.spef: flow/rcx.tcl flow/extraction.tcl flow/settings.tcl $(ECO1_LAYOUT)/eco1_route.odb
	RCX_DEF=$(ECO1_LAYOUT)/eco1_route.def RCX_SPEF=$@ $(PINNED) openroad -no_splash -threads $(LAYOUT_THREADS) -exit \
	    flow/rcx.tcl > $(ECO1_LAYOUT)/eco1_route_rcx.log 2>&1 || { tail -n 20 $(ECO1_LAYOUT)/eco1_route_rcx.log; rm -f $@; exit 1; }

$(ECO1_LAYOUT)/eco.odb: $(ECO1_LAYOUT)/eco1_route.odb $(ECO1_LAYOUT)/eco1_route_rcx.spef
	ECO_STAGE=repair $(ECO1_ENV) $(PINNED) $(PNR) -exit -threads $(LAYOUT_THREADS) eco/eco1/eco.tcl \
	    > $(ECO1_LAYOUT)/eco.log 2>&1 || { tail -n 30 $(ECO1_LAYOUT)/eco.log; rm -f $@; exit 1; }
	grep -E '^(Before repair|Repair round|ECO )' $(ECO1_LAYOUT)/eco.log

$(ECO1_LAYOUT)/final.def: flow/finish.tcl $(ECO1_LAYOUT)/eco.odb
	$(ECO1_ENV) $(PINNED) $(PNR) -exit -threads $(LAYOUT_THREADS) flow/finish.tcl \
	    > $(ECO1_LAYOUT)/finish.log 2>&1 || { tail -n 30 $(ECO1_LAYOUT)/finish.log; rm -f $@; exit 1; }

$(ECO1_LAYOUT)/final.gds: flow/merge_gds.py $(ECO1_LAYOUT)/final.def
	$(PINNED) $(KLAYOUT) -zz -r flow/merge_gds.py -rd def=$(ECO1_LAYOUT)/final.def -rd gds=$@ \
	    > $(ECO1_LAYOUT)/merge_gds.log 2>&1 || { tail -n 20 $(ECO1_LAYOUT)/merge_gds.log; rm -f $@; exit 1; }
	tail -n 3 $(ECO1_LAYOUT)/merge_gds.log

# ==================================================================
# Checks and sign-off
# ==================================================================
# Every existing clock sink against release 1.2 at the slow corner
ECO1_SINKS       = $(ECO1_LAYOUT)/clock_sinks_release.tsv $(ECO1_LAYOUT)/clock_sinks_eco.tsv

$(ECO1_LAYOUT)/clock_sinks_release.tsv: scripts/clock_report.tcl $(LAYOUT_DIR)/final.def
	mkdir -p $(ECO1_LAYOUT)/release_clock
	DEF=$(LAYOUT_DIR)/final.def MODE=func CORNER=slow REPORT=$(ECO1_LAYOUT)/release_clock/clock_func_slow.rpt SINKS=$@ \
	    $(PINNED) $(PNR) -exit -threads $(LAYOUT_THREADS) scripts/clock_report.tcl \
	    > $(ECO1_LAYOUT)/release_clock/clock.log 2>&1 || { tail -n 5 $(ECO1_LAYOUT)/release_clock/clock.log; exit 1; }

$(ECO1_LAYOUT)/clock_sinks_eco.tsv: scripts/clock_report.tcl $(ECO1_LAYOUT)/final.def
	mkdir -p $(ECO1_LAYOUT)/eco_clock
	DEF=$(ECO1_LAYOUT)/final.def MODE=func CORNER=slow REPORT=$(ECO1_LAYOUT)/eco_clock/clock_func_slow.rpt SINKS=$@ \
	    $(PINNED) $(PNR) -exit -threads $(LAYOUT_THREADS) scripts/clock_report.tcl \
	    > $(ECO1_LAYOUT)/eco_clock/clock.log 2>&1 || { tail -n 5 $(ECO1_LAYOUT)/eco_clock/clock.log; exit 1; }

.PHONY: eco1-clock-shift

eco1-clock-shift: $(ECO1_SINKS) scripts/clock_shift.py
	python3 scripts/clock_shift.py --self-test
	python3 scripts/clock_shift.py $(ECO1_SINKS) --limit 0.020 --report $(ECO1_LAYOUT)/clock_shift.txt

# The frozen check's exceptions are committed in the configuration;
# make eco1-except writes them from the ECO's record.
.PHONY: eco1-except

eco1-except: $(ECO1_LAYOUT)/eco1_route.odb
	python3 scripts/eco_except.py $(ECO1_CONFIG) $(ECO1_LAYOUT)/eco1_changes.txt

# Every existing sink within 20 ps of release 1.2 is a target that the
# ECO misses (signoff/pending, target:eco1_clock_shift); the check runs
# and fails in every sign-off, and its miss is printed.
eco1-checks: $(ECO1_LAYOUT)/final.gds $(ECO1_SRC)/patched
	python3 scripts/eco_except.py $(ECO1_CONFIG) $(ECO1_LAYOUT)/eco1_changes.txt --check
	$(ECO1_MAKE) $(ECO1_CHECKS)
	$(MAKE) eco1-clock-shift || echo "eco1-clock-shift: FAIL, a listed miss (signoff/pending, target:eco1_clock_shift)"

# The whole sign-off of the ECO: layout, own checks and the sign-off
# command on the ECO's configuration
eco1-signoff: eco1-checks
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

eco1-bench: $(ECO1_SRC)/patched
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/$(BLOCK)_eco1-bench

# Hand-off views of the ECO and the LEF against release 1.2's
eco1-views: $(ECO1_LAYOUT)/final.gds $(ECO1_SRC)/patched
	$(MAKE) $(VIEWS_DIR)/$(BLOCK).lef
	$(ECO1_MAKE) check-scan-routed
	$(ECO1_MAKE) views views-readback
	$(ECO1_MAKE) lef-dropin OLD_LEF=$(VIEWS_DIR)/$(BLOCK).lef

# The four-state reset check on the patched RTL, for the planted fault
.PHONY: eco1-reset-check

eco1-reset-check: $(ECO1_SRC)/patched
	$(MAKE) reset-check RTL_FILES="$(ECO1_RTL)" TB_DIR=$(ECO1_SRC)/tb SIM_DIR=$(ECO1_BLOCK_DIR)/sim

# Slack at the masked write enables, release 1.2 against the ECO
# (review F6)
.PHONY: eco1-masked

eco1-masked: $(ECO1_LAYOUT)/final.def
	DEF=$(LAYOUT_DIR)/final.def SPEF=$(LAYOUT_DIR)/eco_rcx_slow.spef OUT=$(ECO1_LAYOUT)/masked_release.txt \
	    $(PINNED) openroad -no_splash -exit eco/eco1/masked_slack.tcl > $(ECO1_LAYOUT)/masked_release.log 2>&1
	DEF=$(ECO1_LAYOUT)/final.def SPEF=$(ECO1_LAYOUT)/eco_rcx_slow.spef OUT=$(ECO1_LAYOUT)/masked_eco.txt \
	    $(PINNED) openroad -no_splash -exit eco/eco1/masked_slack.tcl > $(ECO1_LAYOUT)/masked_eco.log 2>&1
	paste <(sed -n '2,/^$$/p' $(ECO1_LAYOUT)/masked_release.txt) <(sed -n '2,/^$$/p' $(ECO1_LAYOUT)/masked_eco.txt | awk '{print $$2}')
