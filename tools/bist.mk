# ------------------------------------------------------------------
# bist.mk    BIST fail bits of the final netlist
# ------------------------------------------------------------------

# ==================================================================
# Settings
# ==================================================================
BIST_MAP_NETLIST ?= $(LAYOUT_DIR)/final.v
BIST_MAP_DIR     ?= $(LAYOUT_DIR)/bist_map
BIST_LANES       = $(foreach lane,$(shell seq 0 $$(($(LANES) - 1))),g_lane[$(lane)])
BIST_MAP_MACROS  ?= u_label_a_even,u_label_a_odd,u_label_b_even,u_label_b_odd,u_parent,u_sums_low,u_sums_high,$(subst $(space),$(comma),$(strip $(BIST_LANES)))
BIST_MAP_CELLS   := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                    $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# ==================================================================
# One BIST run for each macro, corrupted alone
# ==================================================================
# The testbench's bist_sweep run on the netlist, four-state from x.
# It reports a wrong fail bit with $display only, so the rule reads
# BENCH PASS as well as the exit code.
.PHONY: bist-map

bist-map: $(BIST_MAP_NETLIST) $(TB_DIR)/newent_flc_tb.sv $(TB_DIR)/sram_models.sv
	rm -rf $(BIST_MAP_DIR)
	mkdir -p $(BIST_MAP_DIR)
	printf '%s\n' $(BIST_MAP_CELLS) $(TB_DIR)/sram_models.sv $(BIST_MAP_NETLIST) $(TB_DIR)/newent_flc_tb.sv > $(BIST_MAP_DIR)/files.f
	$(PINNED) poppy sim $(SIM_DEFINES) -f $(BIST_MAP_DIR)/files.f --top newent_flc_tb -nospecify --threads $(TOOL_THREADS) \
	    +test=bist_sweep '+bist_sweep=$(BIST_MAP_MACROS)' $(if $(CLK_PERIOD_NS),+period_ns=$(CLK_PERIOD_NS)) \
	    > $(BIST_MAP_DIR)/sim.log 2>&1; status=$$?; \
	    grep -E 'corrupted|bist sweep|CHECK FAILED|^BENCH' $(BIST_MAP_DIR)/sim.log; \
	    if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(BIST_MAP_DIR)/sim.log)" != "BENCH PASS" ]; then \
	        tail -n 5 $(BIST_MAP_DIR)/sim.log; echo "BIST MAP FAIL: simulator exit $$status, see $(BIST_MAP_DIR)/sim.log"; exit 1; \
	    fi
	@echo "BIST MAP PASS: $(BIST_MAP_MACROS)"
