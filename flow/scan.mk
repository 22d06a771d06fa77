# ------------------------------------------------------------------
# scan.mk    Scan chain description, check and placed netlist
# ------------------------------------------------------------------

# ==================================================================
# Settings
# ==================================================================
SCAN_CHAINS     ?= $(LAYOUT_DIR)/scan_chains.txt
SCAN_DEF        ?= $(LAYOUT_DIR)/detail_place.def
SCAN_LEF        ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
LAYOUT_VERILOG  ?= $(LAYOUT_DIR)/detail_place.v

# ==================================================================
# Chains
# ==================================================================
.PHONY: scan-chains check-scan check-scan-routed layout-netlist

scan-chains: $(SCAN_CHAINS)

$(SCAN_CHAINS): scripts/scan_chains.py $(LAYOUT_DIR)/detail_place.odb
	python3 scripts/scan_chains.py $(SCAN_DEF) --lef $(SCAN_LEF) -o $@

# A chain file with a spare flop in a chain and a scan flop left off
# must fail first.
check-scan: $(SCAN_CHAINS)
	! python3 scripts/check_scan.py tests/cases/scan_chains_spares_bad.txt > $(SCAN_CHAINS).bad.log
	grep -q 'holds spare flop' $(SCAN_CHAINS).bad.log
	python3 scripts/check_scan.py $(SCAN_CHAINS)

# The routed layout again, where each flop's branch is the one its clock
# passes in the built tree, and the ECO's cells are in.
check-scan-routed: scripts/scan_chains.py $(LAYOUT_DIR)/final.def
	python3 scripts/scan_chains.py $(LAYOUT_DIR)/final.def --lef $(SCAN_LEF) -o $(LAYOUT_DIR)/scan_chains_routed.txt
	python3 scripts/check_scan.py $(LAYOUT_DIR)/scan_chains_routed.txt

# ==================================================================
# Placed netlist
# ==================================================================
layout-netlist: $(LAYOUT_VERILOG)

$(LAYOUT_VERILOG): flow/netlist.tcl $(LAYOUT_DIR)/detail_place.odb
	$(LAYOUT_ENV) $(PINNED) $(PNR) -exit -threads $(LAYOUT_THREADS) flow/netlist.tcl > $(LAYOUT_DIR)/netlist.log 2>&1 \
	    || { tail -n 30 $(LAYOUT_DIR)/netlist.log; rm -f $@; exit 1; }

include tools/scan.mk
