# ------------------------------------------------------------------
# scan.mk    Scan shift simulation of the placed netlist
# ------------------------------------------------------------------

# ==================================================================
# Settings
# ==================================================================
SCAN_NETLIST    ?= $(LAYOUT_VERILOG)
SCAN_SIM_DIR    ?= $(LAYOUT_DIR)/scan_shift
SCAN_SEED       ?= 1
KIT_CELLS       := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# ==================================================================
# Shift simulation
# ==================================================================
# The netlist runs on the kit's cell models without their specify
# blocks; poppy's exit code 1 on $error fails the rule.
.PHONY: scan-shift

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS) $(TB_DIR)/scan_shift_tb.sv $(TB_DIR)/sram_models.sv
	mkdir -p $(SCAN_SIM_DIR)
	printf '%s\n' $(KIT_CELLS) $(TB_DIR)/sram_models.sv $(SCAN_NETLIST) $(TB_DIR)/scan_shift_tb.sv > $(SCAN_SIM_DIR)/files.f
	$(PINNED) poppy sim $(SIM_DEFINES) -f $(SCAN_SIM_DIR)/files.f --top scan_shift_tb -nospecify \
	    --threads $(TOOL_THREADS) +chains=$(SCAN_CHAINS) +seed=$(SCAN_SEED) \
	    > $(SCAN_SIM_DIR)/sim.log 2>&1; status=$$?; \
	    grep -E '^(chain|scan shift|[0-9]+ passed)' $(SCAN_SIM_DIR)/sim.log | tail -n 20; \
	    if [ $$status -ne 0 ]; then tail -n 20 $(SCAN_SIM_DIR)/sim.log; echo "scan-shift: simulator exit $$status"; exit 1; fi
	grep -q '^scan shift: 16 chains passed' $(SCAN_SIM_DIR)/sim.log

# The same on the final netlist, with the chains traced on the routed
# layout, clock tree and gate copies in.
.PHONY: scan-shift-final

scan-shift-final: $(LAYOUT_DIR)/final.def
	$(MAKE) scan-shift SCAN_NETLIST=$(LAYOUT_DIR)/final.v SCAN_DEF=$(LAYOUT_DIR)/final.def \
	    SCAN_CHAINS=$(LAYOUT_DIR)/scan_chains_routed.txt SCAN_SIM_DIR=$(LAYOUT_DIR)/scan_shift_final
