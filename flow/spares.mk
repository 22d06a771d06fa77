# ------------------------------------------------------------------
# spares.mk    Spare cell checks of the layout
# ------------------------------------------------------------------

# ==================================================================
# Settings
# ==================================================================
# The clusters are checked against the sites that the placement stage
# planned for them. SPARES_ARGS takes --clocked-flops when the spare
# flops are clocked from gated leaf nets of the clock tree instead of a
# tie cell.
SPARES_ARGS      ?=
SPARES_PLAN      ?= $(LAYOUT_DIR)/spare_sites.txt
SPARES_TABLE     ?= $(LAYOUT_DIR)/spares.txt
SPARES_FAULT_DIR  = $(LAYOUT_DIR)/spares_faults
CHECK_SPARES      = python3 scripts/check_spares.py $(foreach lef,$(KIT_LEFS),--lef '$(lef)') \
                    --plan $(SPARES_PLAN) $(SPARES_ARGS)

# ==================================================================
# Checks
# ==================================================================
.PHONY: check-spares-placed check-spares check-spares-faults

check-spares-placed: $(LAYOUT_DIR)/detail_place.odb
	$(CHECK_SPARES) $(LAYOUT_DIR)/detail_place.def

check-spares: $(LAYOUT_DIR)/final.def
	$(CHECK_SPARES) $(LAYOUT_DIR)/final.def --table $(SPARES_TABLE)

# Each fault is planted in the placed layout in turn, and the check
# must fail on it with a line that names it.
check-spares-faults: $(LAYOUT_DIR)/detail_place.odb
	rm -rf $(SPARES_FAULT_DIR)
	mkdir -p $(SPARES_FAULT_DIR)
	! $(CHECK_SPARES) $(LAYOUT_DIR)/detail_place.def --plant output > $(SPARES_FAULT_DIR)/output.log
	grep -m 1 '^FAIL spares: output .* connected to net' $(SPARES_FAULT_DIR)/output.log
	! $(CHECK_SPARES) $(LAYOUT_DIR)/detail_place.def --plant cluster > $(SPARES_FAULT_DIR)/cluster.log
	grep -m 1 '^FAIL spares: cluster .* of the spare plan is missing' $(SPARES_FAULT_DIR)/cluster.log
	! $(CHECK_SPARES) $(LAYOUT_DIR)/detail_place.def --plant unfixed > $(SPARES_FAULT_DIR)/unfixed.log
	grep -m 1 '^FAIL spares: .* not FIXED' $(SPARES_FAULT_DIR)/unfixed.log
	! $(CHECK_SPARES) $(LAYOUT_DIR)/detail_place.def --plant tie > $(SPARES_FAULT_DIR)/tie.log
	grep -m 1 '^FAIL spares: tie net .* has 9 loads' $(SPARES_FAULT_DIR)/tie.log
