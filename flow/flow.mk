# ------------------------------------------------------------------
# flow.mk    Floorplan and placement rules of the block
# ------------------------------------------------------------------

ifndef PNR
include tools/pnr.mk
endif

# ==================================================================
# Settings
# ==================================================================
LAYOUT_DIR      ?= $(BLOCK_DIR)/layout
LAYOUT_NETLIST  ?= $(SYNTH_DIR)/$(BLOCK).v
LAYOUT_SDC      ?= constraints/func.sdc
LAYOUT_THREADS  ?= 8
LAYOUT_IMAGE    ?= doc/layout.png
IMAGE_WIDTH     ?= 700
PLACEMENT_IMAGE ?= doc/placement.png
LAYOUT_COMMON   := flow/settings.tcl flow/design.tcl flow/extraction.tcl $(wildcard flow/$(BLOCK).tcl flow/$(LEVEL).tcl)

LAYOUT_ENV       = NETLIST=$(LAYOUT_NETLIST) SDC=$(LAYOUT_SDC) RESULTS=$(LAYOUT_DIR)

# One stage: script, log, and the last lines of the log on failure
define layout_stage
	mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_ENV) $(PINNED) $(PNR) -exit -threads $(LAYOUT_THREADS) $(1) > $(LAYOUT_DIR)/$(2).log 2>&1 \
	    || { tail -n 30 $(LAYOUT_DIR)/$(2).log; rm -f $(LAYOUT_DIR)/$(2).odb; exit 1; }
endef

# ==================================================================
# Stages
# ==================================================================
.PHONY: floorplan place check-floorplan layout-image placement-image

floorplan: $(LAYOUT_DIR)/scan.odb

place: $(LAYOUT_DIR)/detail_place.odb check-floorplan

$(LAYOUT_DIR)/floorplan.odb: flow/floorplan.tcl flow/pins.tcl $(wildcard flow/pins/$(LEVEL).txt) $(LAYOUT_COMMON) $(LAYOUT_NETLIST) $(LAYOUT_SDC)
	$(call layout_stage,flow/floorplan.tcl,floorplan)
	grep -E '^(Floorplan|Channels|Cells|Macro) ' $(LAYOUT_DIR)/floorplan.log

$(LAYOUT_DIR)/pdn.odb: flow/pdn.tcl $(LAYOUT_DIR)/floorplan.odb
	$(call layout_stage,flow/pdn.tcl,pdn)

$(LAYOUT_DIR)/scan.odb: flow/scan_swap.tcl $(LAYOUT_DIR)/pdn.odb
	$(call layout_stage,flow/scan_swap.tcl,scan)
	grep '^Scan:' $(LAYOUT_DIR)/scan.log

$(LAYOUT_DIR)/detail_place.odb: flow/place.tcl flow/read_registers.tcl flow/spares.tcl flow/spare_plan.py flow/scan_stitch.tcl \
                                 flow/fanout_plan.tcl flow/gate_split.tcl \
                                 $(LAYOUT_DIR)/scan.odb
	$(call layout_stage,flow/place.tcl,detail_place)
	grep -E '^(Scan:|Read registers:|Spare plan:|Spares:|worst slack|tns|Design area)' $(LAYOUT_DIR)/detail_place.log

# The stage writes its DEF beside the database
$(LAYOUT_DIR)/detail_place.def: $(LAYOUT_DIR)/detail_place.odb
	test -f $@

# ==================================================================
# Checks and picture
# ==================================================================
# The picture is drawn wide enough to show the cells, then reduced to
# 16 colours to keep it small.
check-floorplan: $(LAYOUT_DIR)/detail_place.odb
	python3 scripts/check_floorplan.py $(LAYOUT_DIR)/detail_place.def --start $(LAYOUT_DIR)/scan.def

layout-image: $(LAYOUT_IMAGE)

$(LAYOUT_IMAGE): $(LAYOUT_DIR)/final.def flow/image.tcl
	IMAGE_DEF=$(LAYOUT_DIR)/final.def IMAGE=$@ IMAGE_WIDTH=$(IMAGE_WIDTH) QT_QPA_PLATFORM=offscreen \
	    $(PINNED) openroad -exit flow/image.tcl > $(LAYOUT_DIR)/image.log 2>&1 \
	    || { tail -n 20 $(LAYOUT_DIR)/image.log; exit 1; }
	convert $@ -colors 16 $@

# The placement picture is stripped of its time stamps, so that it
# changes only with the layout.
placement-image: $(PLACEMENT_IMAGE)

$(PLACEMENT_IMAGE): $(LAYOUT_DIR)/final.def scripts/placement_picture.py
	python3 scripts/placement_picture.py $(LAYOUT_DIR)/final.def $(foreach lef,$(KIT_LEFS),--lef '$(lef)') \
	    -o $(LAYOUT_DIR)/placement.ppm
	convert $(LAYOUT_DIR)/placement.ppm -colors 32 -strip $@

include flow/scan.mk
include flow/route.mk
include flow/spares.mk
include flow/views.mk
