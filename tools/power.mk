# ------------------------------------------------------------------
# power.mk    BIST activity and IR drop at peak draw
# ------------------------------------------------------------------

# ==================================================================
# Settings
# ==================================================================
LAYOUT_DIR      ?= build/layout
IR_PEAK_DIR     ?= $(LAYOUT_DIR)/ir_peak
IR_PEAK_DEF     ?= $(LAYOUT_DIR)/final.def
IR_PEAK_NETLIST ?= $(LAYOUT_DIR)/final.v
IR_PEAK_SPEF    ?= $(LAYOUT_DIR)/route.spef
IR_PEAK_SDC     ?= constraints/bist.sdc
IR_PEAK_TAPS    ?= all
# Power of the sign-off workload on the final layout (runs/07)
WORKLOAD_MW     ?= 89.3
POWER_THREADS   ?= 4
POWER_SEED      ?= 1
POWER_CPUS      ?= 0-3
POWER_PINNED    := taskset -c $(POWER_CPUS)
POWER_CELLS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# ==================================================================
# BIST runs on the final netlist
# ==================================================================
# poppy writes activity from a start time to the end of the run. The
# first run reads the result over the TAP and gives the window; the
# second, with the same stimulus, ends at done and records from the
# window start, so the SAIF holds the March run alone.
# Flops start at random levels, not x, so that registers which reset
# leaves alone hold a level through the window as on silicon.
POWER_SIM        = $(POWER_PINNED) poppy sim -f $(IR_PEAK_DIR)/files.f --top bist_power_tb -nospecify \
                   -initreg random:$(POWER_SEED) --threads $(POWER_THREADS)

.PHONY: ir-peak

ir-peak: $(IR_PEAK_DEF) $(IR_PEAK_NETLIST) tb/bist_power_tb.sv tb/sram_models.sv \
         scripts/ir_peak.py scripts/ir_peak.tcl
	rm -rf $(IR_PEAK_DIR)
	mkdir -p $(IR_PEAK_DIR)
	printf '%s\n' $(POWER_CELLS) tb/sram_models.sv $(IR_PEAK_NETLIST) tb/bist_power_tb.sv > $(IR_PEAK_DIR)/files.f
	$(POWER_SIM) > $(IR_PEAK_DIR)/check.log 2>&1; status=$$?; \
	    grep -E '^(bist|BIST)' $(IR_PEAK_DIR)/check.log; \
	    if [ $$status -ne 0 ]; then tail -n 20 $(IR_PEAK_DIR)/check.log; echo "ir-peak: simulator exit $$status"; exit 1; fi
	start=$$(sed -n 's/^bist window: \([0-9]*\) ps to .*/\1/p' $(IR_PEAK_DIR)/check.log); \
	    if [ -z "$$start" ]; then echo "ir-peak: no window in the check run"; exit 1; fi; \
	    $(POWER_SIM) +stop_at_done --activity $(IR_PEAK_DIR)/bist.saif --activity-scope bist_power_tb.dut \
	    --activity-from $$start > $(IR_PEAK_DIR)/activity.log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ]; then tail -n 20 $(IR_PEAK_DIR)/activity.log; echo "ir-peak: simulator exit $$status"; exit 1; fi
	$(POWER_PINNED) python3 scripts/ir_peak.py --def $(IR_PEAK_DEF) --sdc $(IR_PEAK_SDC) --spef $(IR_PEAK_SPEF) \
	    --saif $(IR_PEAK_DIR)/bist.saif --check-log $(IR_PEAK_DIR)/check.log \
	    --activity-log $(IR_PEAK_DIR)/activity.log --workload-mw $(WORKLOAD_MW) --taps $(IR_PEAK_TAPS) \
	    --threads $(POWER_THREADS) --out $(IR_PEAK_DIR)
