# ------------------------------------------------------------------
# views.mk    Hand-off views of the routed block and their read-back
# ------------------------------------------------------------------

# ==================================================================
# Settings
# ==================================================================
VIEWS_DIR        ?= $(BLOCK_DIR)/views
VIEW_MODES       := func bist shift capture
MODEL_VIEWS      := func_slow func_typ func_fast shift_slow shift_fast
VIEW_CONSTRAINTS := $(wildcard constraints/*.sdc)
MODEL_SDC_DIR     = $(VIEWS_DIR)/model_sdc
MODEL_SDC         = $(patsubst constraints/%,$(MODEL_SDC_DIR)/%,$(VIEW_CONSTRAINTS))
VIEW_LOGS         = $(VIEWS_DIR)/logs
VIEW_LEF          = $(VIEWS_DIR)/$(BLOCK).lef
VIEW_SCAN         = $(VIEWS_DIR)/$(BLOCK)_scan.stil $(VIEWS_DIR)/$(BLOCK)_scan.txt
VIEW_SPARES       = $(VIEWS_DIR)/$(BLOCK)_spares.txt
READBACK_DIR      = $(VIEWS_DIR)/readback
VIEW_ENV          = RESULTS=$(LAYOUT_DIR) VIEWS=$(VIEWS_DIR)

view_mode         = $(word 1,$(subst _, ,$(1)))
view_corner       = $(word 2,$(subst _, ,$(1)))

# The SPEF of the pattern rules and those of the kit's three corner
# files. Sign-off times the slow and fast corners from the first with
# its capacitance scaled (rc_scale), so their models read such copies.
RC_CORNERS       := min nom max
VIEW_SPEFS        = $(VIEWS_DIR)/$(BLOCK).spef $(foreach rc,$(RC_CORNERS),$(VIEWS_DIR)/$(BLOCK)_$(rc).spef)
MODEL_SPEF_DIR    = $(VIEWS_DIR)/model_spef
MODEL_SPEFS       = $(MODEL_SPEF_DIR)/$(BLOCK)_slow.spef $(MODEL_SPEF_DIR)/$(BLOCK)_fast.spef
corner_spef       = $(if $(filter typ,$(1)),$(VIEWS_DIR)/$(BLOCK).spef,$(MODEL_SPEF_DIR)/$(BLOCK)_$(1).spef)

VIEW_FILES        = $(VIEWS_DIR)/$(BLOCK).gds $(VIEW_LEF) $(VIEW_SPEFS) $(VIEWS_DIR)/$(BLOCK).v \
                    $(foreach view,$(MODEL_VIEWS),$(VIEWS_DIR)/$(BLOCK)_$(view).lib) \
                    $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(BLOCK)_$(mode).sdc) \
                    $(VIEW_SCAN) $(VIEW_SPARES)

# One session of the router: script, log, and the last lines of the
# log on failure
define view_session
	mkdir -p $(VIEW_LOGS)
	$(1) $(PINNED) $(PNR) -exit -threads $(LAYOUT_THREADS) $(2) > $(VIEW_LOGS)/$(3).log 2>&1 \
	    || { tail -n 20 $(VIEW_LOGS)/$(3).log; rm -f $(4); exit 1; }
endef

# ==================================================================
# Views
# ==================================================================
.PHONY: views views-readback

views: $(VIEW_FILES)
	ls -l $(VIEW_FILES)

# The timing models are written from constraints without the board's
# driving cell, which the model would otherwise count into every arc.
$(MODEL_SDC_DIR)/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	grep -v '^\s*set_driving_cell' $< > $@
	! grep -n 'set_driving_cell' $@

$(VIEW_SPEFS) $(VIEW_LEF) &: flow/abstract.tcl flow/corners.tcl $(LAYOUT_DIR)/final.def
	$(call view_session,$(VIEW_ENV),flow/abstract.tcl,abstract,$(VIEW_SPEFS) $(VIEW_LEF))
	python3 scripts/check_abstract.py $(VIEW_LEF) $(LAYOUT_DIR)/final.def --macro $(BLOCK) \
	    || { mv $(VIEW_LEF) $(VIEW_LEF).failed; exit 1; }

# Scaled as the final timing's corners are scaled (flow/extraction.tcl)
$(MODEL_SPEF_DIR)/$(BLOCK)_%.spef: $(VIEWS_DIR)/$(BLOCK).spef flow/settings.tcl flow/extraction.tcl \
                                   $(wildcard flow/$(BLOCK).tcl flow/$(LEVEL).tcl)
	mkdir -p $(@D)
	echo 'source flow/settings.tcl; source flow/extraction.tcl; scale_spef $< $@.part $*' | tclsh
	mv $@.part $@

# The model as written counts the capture clock's latency into every
# input check, also where set_max_delay -ignore_clock_latency leaves it
# out of the block's own. Those checks are raised to the block's, as
# measured in the same session. The margin keeps them on the safe side
# of the rounded tables and makes the raise show in the read-back.
MODEL_RAW_DIR     = $(VIEWS_DIR)/model_raw
LATENCY_MARGIN   := 0.010

$(VIEWS_DIR)/$(BLOCK)_%.lib: flow/views.tcl flow/corners.tcl scripts/lib_latency.py $(LAYOUT_DIR)/final.def \
                             $(VIEW_SPEFS) $(MODEL_SPEFS) $(MODEL_SDC)
	mkdir -p $(MODEL_RAW_DIR)
	$(call view_session,$(VIEW_ENV) VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_corner,$*) \
	    VIEW_SPEF=$(call corner_spef,$(call view_corner,$*)) VIEW_SDC=$(MODEL_SDC_DIR)/$(call view_mode,$*).sdc \
	    VIEW_RAW=$(MODEL_RAW_DIR)/$(BLOCK)_$*, \
	    flow/views.tcl,model_$*,$(MODEL_RAW_DIR)/$(BLOCK)_$*.lib $(MODEL_RAW_DIR)/$(BLOCK)_$*.checks.tsv)
	python3 scripts/lib_latency.py $(MODEL_RAW_DIR)/$(BLOCK)_$*.lib $(MODEL_RAW_DIR)/$(BLOCK)_$*.checks.tsv \
	    --margin $(LATENCY_MARGIN) -o $@ | tee $(VIEW_LOGS)/latency_$*.txt || { rm -f $@; exit 1; }

# Each mode's constraints as the block was closed to them, driving cell
# included
$(VIEWS_DIR)/$(BLOCK)_%.sdc: flow/mode_sdc.tcl flow/corners.tcl $(LAYOUT_DIR)/final.def $(VIEW_SPEFS) \
                               $(MODEL_SPEFS) $(VIEW_CONSTRAINTS)
	$(call view_session,$(VIEW_ENV) VIEW_MODE=$* VIEW_SPEF=$(call corner_spef,slow) VIEW_SDC_OUT=$@, \
	    flow/mode_sdc.tcl,sdc_$*,$@)

$(VIEWS_DIR)/$(BLOCK).gds: $(LAYOUT_DIR)/final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(BLOCK).v: $(LAYOUT_DIR)/final.def
	mkdir -p $(VIEWS_DIR)
	cp $(LAYOUT_DIR)/final.v $@

$(VIEW_SCAN) &: scripts/scan_views.py $(SCAN_CHAINS) $(LAYOUT_DIR)/final.def
	mkdir -p $(VIEWS_DIR)
	python3 scripts/scan_views.py $(SCAN_CHAINS) $(LAYOUT_DIR)/final.v --top $(BLOCK) \
	    --stil $(VIEWS_DIR)/$(BLOCK)_scan.stil --table $(VIEWS_DIR)/$(BLOCK)_scan.txt \
	    || { rm -f $(VIEW_SCAN); exit 1; }

# The spare table is kept only where the spare check passes.
$(VIEW_SPARES): scripts/check_spares.py $(LAYOUT_DIR)/final.def
	mkdir -p $(VIEWS_DIR) $(VIEW_LOGS)
	python3 scripts/check_spares.py $(LAYOUT_DIR)/final.def $(foreach lef,$(KIT_LEFS),--lef '$(lef)') $(SPARES_ARGS) \
	    --table $@ > $(VIEW_LOGS)/spares.log 2>&1 || { grep -E '^FAIL' $(VIEW_LOGS)/spares.log; rm -f $@; exit 1; }
	grep -E '^(PASS|FAIL)' $(VIEW_LOGS)/spares.log

# ==================================================================
# Read-back
# ==================================================================
# Every port is timed on the routed database and on the LEF and Liberty
# in a wrapper, with the same constraints, at each model's corner. The
# block side scales the nominal SPEF for its corner itself, apart from
# the copy that the model was written from, so that a model written
# from other parasitics shows. The func model of the slow corner must
# first be seen to fail against the block on the unscaled SPEF. The GDS
# boundary, pin shapes and labels are compared with the LEF. The spare
# table is read back against the routed DEF, after a copy with the first
# row moved by 1 um and the second row left out has been seen to fail.
# Not part of the continuous integration.
READBACK_FILES    = $(foreach view,$(MODEL_VIEWS),$(READBACK_DIR)/block_$(view).tsv $(READBACK_DIR)/model_$(view).tsv)
SPARES_READBACK   = python3 scripts/views_readback.py --def $(LAYOUT_DIR)/final.def \
                    $(foreach lef,$(KIT_LEFS),--lef '$(lef)')
SPARES_FAULTS     = $(READBACK_DIR)/spares_faults
SPEF_FAULTS       = $(READBACK_DIR)/spef_faults

views-readback: $(READBACK_FILES) $(VIEWS_DIR)/$(BLOCK).gds $(VIEW_LEF) $(VIEW_SPARES) $(LAYOUT_DIR)/final.def \
                scripts/compare_gds_lef.py scripts/views_readback.py
	python3 scripts/views_readback.py --self-test
	rm -rf $(SPEF_FAULTS)
	mkdir -p $(SPEF_FAULTS)
	cp $(READBACK_DIR)/model_func_slow.tsv $(SPEF_FAULTS)/
	$(call view_session,SIDE=block MODE=func CORNER=slow RC_CORNER=typ SDC=$(MODEL_SDC_DIR)/func.sdc \
	    RESULTS=$(LAYOUT_DIR) SPEF=$(VIEWS_DIR)/$(BLOCK).spef OUT=$(SPEF_FAULTS)/block_func_slow.tsv, \
	    scripts/port_slacks.tcl,readback_fault_func_slow,$(SPEF_FAULTS)/block_func_slow.tsv)
	! python3 scripts/views_readback.py $(SPEF_FAULTS) func_slow > $(SPEF_FAULTS)/summary.txt
	grep -m 1 'FLAG func *slow .* output' $(SPEF_FAULTS)/summary.txt
	grep -E '^views_readback: .* [1-9][0-9]* flagged' $(SPEF_FAULTS)/summary.txt
	mkdir -p $(SPARES_FAULTS)
	awk '/^#/ || NF == 0 { print; next } { row++ } row == 1 { $$3 = sprintf("%.3f", $$3 + 1.0) } row != 2 { print }' \
	    $(VIEW_SPARES) > $(SPARES_FAULTS)/table.txt
	! $(SPARES_READBACK) --spares $(SPARES_FAULTS)/table.txt > $(SPARES_FAULTS)/readback.txt
	grep -m 1 'FLAG spare .* in the table, .* in the DEF' $(SPARES_FAULTS)/readback.txt
	grep -m 1 'FLAG spare .* missing from the table' $(SPARES_FAULTS)/readback.txt
	status=0; \
	$(PINNED) $(KLAYOUT) -zz -r scripts/compare_gds_lef.py -rd gds=$(VIEWS_DIR)/$(BLOCK).gds -rd lef=$(VIEW_LEF) \
	    | tee $(READBACK_DIR)/gds_lef.txt || status=1; \
	python3 scripts/views_readback.py $(READBACK_DIR) $(MODEL_VIEWS) --table $(READBACK_DIR)/port_slacks.txt \
	    | tee $(READBACK_DIR)/summary.txt || status=1; \
	$(SPARES_READBACK) --spares $(VIEW_SPARES) | tee $(READBACK_DIR)/spares.txt || status=1; \
	exit $$status

$(READBACK_DIR)/block_%.tsv: scripts/port_slacks.tcl flow/corners.tcl flow/settings.tcl flow/extraction.tcl \
                             $(LAYOUT_DIR)/final.def $(VIEW_SPEFS) $(MODEL_SDC)
	mkdir -p $(@D)
	$(call view_session,SIDE=block MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*) \
	    SDC=$(MODEL_SDC_DIR)/$(call view_mode,$*).sdc RESULTS=$(LAYOUT_DIR) \
	    SPEF=$(VIEWS_DIR)/$(BLOCK).spef OUT=$@, \
	    scripts/port_slacks.tcl,readback_block_$*,$@)

$(READBACK_DIR)/model_%.tsv: scripts/port_slacks.tcl flow/corners.tcl $(VIEWS_DIR)/$(BLOCK)_%.lib $(VIEW_LEF) \
                             $(VIEWS_DIR)/$(BLOCK).v $(MODEL_SDC)
	mkdir -p $(@D)
	$(call view_session,SIDE=model MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*) \
	    SDC=$(MODEL_SDC_DIR)/$(call view_mode,$*).sdc LEF=$(VIEW_LEF) LIBERTY=$(VIEWS_DIR)/$(BLOCK)_$*.lib \
	    NETLIST=$(VIEWS_DIR)/$(BLOCK).v OUT=$@,scripts/port_slacks.tcl,readback_model_$*,$@)

# ==================================================================
# Drop-in against an earlier release
# ==================================================================
# OLD_LEF names the abstract of the release to replace, by default the
# level's abstract of release 1.5 among the fixtures.
OLD_LEF           ?= tests/fixtures/release-1.5/$(LEVEL).lef

.PHONY: lef-dropin pin-edges

lef-dropin: $(VIEW_LEF)
	python3 scripts/lef_dropin.py --self-test
	@test -n "$(OLD_LEF)" || { echo "lef-dropin: OLD_LEF is not set"; exit 1; }
	python3 scripts/lef_dropin.py $(OLD_LEF) $(VIEW_LEF)

# The outlines grew past release 1.5's with revision G, so its abstracts
# are no drop-in. Their signal pins keep the edges and the places along
# them of release 1.5's, which this compares.
pin-edges: $(VIEW_LEF)
	python3 scripts/lef_dropin.py --self-test
	@test -n "$(OLD_LEF)" || { echo "pin-edges: OLD_LEF is not set"; exit 1; }
	python3 scripts/lef_dropin.py --edges $(OLD_LEF) $(VIEW_LEF)
