# ------------------------------------------------------------------
# power.mk    BIST and workload activity, IR drop at peak draw
# ------------------------------------------------------------------

# ==================================================================
# Settings
# ==================================================================
LAYOUT_DIR           ?= $(BLOCK_DIR)/layout
IR_PEAK_DIR          ?= $(LAYOUT_DIR)/ir_peak
IR_PEAK_DEF          ?= $(LAYOUT_DIR)/final.def
IR_PEAK_NETLIST      ?= $(LAYOUT_DIR)/final.v
# The slow corner's parasitics, as the IR check solves at that corner
IR_PEAK_SPEF         ?= $(LAYOUT_DIR)/eco_slow.spef
IR_PEAK_SDC          ?= constraints/bist.sdc
IR_PEAK_WORKLOAD_SDC ?= constraints/func.sdc
IR_PEAK_TAPS         ?= all
POWER_THREADS        ?= 4
POWER_SEED           ?= 1
POWER_CPUS           ?= 0-3
POWER_PINNED         := taskset -c $(POWER_CPUS)
POWER_CELLS          := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                        $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
BIST_POWER_DIR        = $(IR_PEAK_DIR)/bist
WORKLOAD_POWER_DIR    = $(IR_PEAK_DIR)/workload
GROUPS_POWER_DIR      = $(IR_PEAK_DIR)/groups

# poppy writes activity from a start time to the end of the run, so
# each activity takes two runs with the same seed and stimulus. The
# first checks the result and prints the window, the second ends at
# the window's end and records from its start.
# Flops start at random levels, not x, so that registers which reset
# leaves alone hold a level through the window as on silicon.
POWER_SIM             = $(POWER_PINNED) poppy sim -nospecify -initreg random:$(POWER_SEED) --threads $(POWER_THREADS)

# A level with its own clock (CLK_PERIOD_NS) runs every window at it,
# and takes BIST from the main bench's idle run, because the BIST power
# bench runs clk at 8.333 ns only.
POWER_PERIOD          = $(if $(CLK_PERIOD_NS),+period_ns=$(CLK_PERIOD_NS))
IR_PEAK_BIST_BENCH   ?= $(if $(CLK_PERIOD_NS),main,power)

.PHONY: ir-peak ir-peak-bist ir-peak-workload ir-peak-groups

# ==================================================================
# BIST on all macros
# ==================================================================
# The window runs from u_bist.running to u_bist.done.
ifeq ($(IR_PEAK_BIST_BENCH),power)
ir-peak-bist: $(IR_PEAK_NETLIST) $(TB_DIR)/bist_power_tb.sv $(TB_DIR)/sram_models.sv
	rm -rf $(BIST_POWER_DIR)
	mkdir -p $(BIST_POWER_DIR)
	printf '%s\n' $(POWER_CELLS) $(TB_DIR)/sram_models.sv $(IR_PEAK_NETLIST) $(TB_DIR)/bist_power_tb.sv > $(BIST_POWER_DIR)/files.f
	$(POWER_SIM) $(SIM_DEFINES) -f $(BIST_POWER_DIR)/files.f --top bist_power_tb > $(BIST_POWER_DIR)/check.log 2>&1; status=$$?; \
	    grep -E '^(bist|BIST)' $(BIST_POWER_DIR)/check.log; \
	    if [ $$status -ne 0 ]; then tail -n 20 $(BIST_POWER_DIR)/check.log; echo "ir-peak: simulator exit $$status"; exit 1; fi
	start=$$(sed -n 's/^bist window: \([0-9]*\) ps to .*/\1/p' $(BIST_POWER_DIR)/check.log); \
	    if [ -z "$$start" ]; then echo "ir-peak: no window in the BIST check run"; exit 1; fi; \
	    $(POWER_SIM) $(SIM_DEFINES) -f $(BIST_POWER_DIR)/files.f --top bist_power_tb +stop_at_done \
	    --activity $(BIST_POWER_DIR)/activity.saif --activity-scope bist_power_tb.dut --activity-from $$start \
	    > $(BIST_POWER_DIR)/activity.log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ]; then tail -n 20 $(BIST_POWER_DIR)/activity.log; echo "ir-peak: simulator exit $$status"; exit 1; fi
else
# The main bench's idle BIST run at the level's clock, its window
# between the edges of s_axis_tready, as the bench prints it.
ir-peak-bist: $(IR_PEAK_NETLIST) $(TB_DIR)/newent_flc_tb.sv $(TB_DIR)/sram_models.sv verif/bist_window_tb.sv
	rm -rf $(BIST_POWER_DIR)
	mkdir -p $(BIST_POWER_DIR)
	printf '%s\n' $(POWER_CELLS) $(TB_DIR)/sram_models.sv $(IR_PEAK_NETLIST) $(TB_DIR)/newent_flc_tb.sv verif/bist_window_tb.sv \
	    > $(BIST_POWER_DIR)/files.f
	$(POWER_SIM) $(SIM_DEFINES) -f $(BIST_POWER_DIR)/files.f --top bist_window_tb +test=bist $(POWER_PERIOD) \
	    > $(BIST_POWER_DIR)/check.log 2>&1; status=$$?; \
	    grep -E '^(bist window|FIGURE bist|BENCH)' $(BIST_POWER_DIR)/check.log; \
	    if [ $$status -ne 0 ]; then tail -n 20 $(BIST_POWER_DIR)/check.log; echo "ir-peak: simulator exit $$status"; exit 1; fi
	start=$$(sed -n 's/^bist window: \([0-9]*\) ps to .*/\1/p' $(BIST_POWER_DIR)/check.log); \
	    if [ -z "$$start" ]; then echo "ir-peak: no window in the BIST check run"; exit 1; fi; \
	    $(POWER_SIM) $(SIM_DEFINES) -f $(BIST_POWER_DIR)/files.f --top bist_window_tb +test=bist $(POWER_PERIOD) +stop_at_window_end \
	    --activity $(BIST_POWER_DIR)/activity.saif --activity-scope bist_window_tb.bench.dut --activity-from $$start \
	    > $(BIST_POWER_DIR)/activity.log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ]; then tail -n 20 $(BIST_POWER_DIR)/activity.log; echo "ir-peak: simulator exit $$status"; exit 1; fi
endif

# ==================================================================
# Sustained workload
# ==================================================================
# The bench's workload run, from the first to the last event beat
# before the measurement mark, as the bench measures cycles per event.
ir-peak-workload: $(IR_PEAK_NETLIST) $(TB_DIR)/workload_power_tb.sv $(TB_DIR)/newent_flc_tb.sv $(TB_DIR)/sram_models.sv
	rm -rf $(WORKLOAD_POWER_DIR)
	mkdir -p $(WORKLOAD_POWER_DIR)
	printf '%s\n' $(POWER_CELLS) $(TB_DIR)/sram_models.sv $(IR_PEAK_NETLIST) $(TB_DIR)/newent_flc_tb.sv $(TB_DIR)/workload_power_tb.sv \
	    > $(WORKLOAD_POWER_DIR)/files.f
	$(POWER_SIM) $(SIM_DEFINES) -f $(WORKLOAD_POWER_DIR)/files.f --top workload_power_tb +test=workload $(POWER_PERIOD) \
	    > $(WORKLOAD_POWER_DIR)/check.log 2>&1; status=$$?; \
	    grep -E '^(workload window|FIGURE|BENCH)' $(WORKLOAD_POWER_DIR)/check.log; \
	    if [ $$status -ne 0 ]; then tail -n 20 $(WORKLOAD_POWER_DIR)/check.log; echo "ir-peak: simulator exit $$status"; exit 1; fi
	window=$$(sed -n 's/^workload window: \([0-9]*\) ps to .*, \([0-9]*\) event beats$$/\1 \2/p' \
	    $(WORKLOAD_POWER_DIR)/check.log); \
	    if [ -z "$$window" ]; then echo "ir-peak: no window in the workload check run"; exit 1; fi; \
	    set -- $$window; \
	    $(POWER_SIM) $(SIM_DEFINES) -f $(WORKLOAD_POWER_DIR)/files.f --top workload_power_tb +test=workload $(POWER_PERIOD) +stop_after_events=$$2 \
	    --activity $(WORKLOAD_POWER_DIR)/activity.saif --activity-scope workload_power_tb.bench.dut \
	    --activity-from $$1 > $(WORKLOAD_POWER_DIR)/activity.log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ]; then tail -n 20 $(WORKLOAD_POWER_DIR)/activity.log; echo "ir-peak: simulator exit $$status"; exit 1; fi

# ==================================================================
# Sustained groups
# ==================================================================
# The same run from the first to the last group record after the
# measurement mark, as the bench measures cycles per group.
ir-peak-groups: $(IR_PEAK_NETLIST) $(TB_DIR)/workload_power_tb.sv $(TB_DIR)/newent_flc_tb.sv $(TB_DIR)/sram_models.sv
	rm -rf $(GROUPS_POWER_DIR)
	mkdir -p $(GROUPS_POWER_DIR)
	printf '%s\n' $(POWER_CELLS) $(TB_DIR)/sram_models.sv $(IR_PEAK_NETLIST) $(TB_DIR)/newent_flc_tb.sv $(TB_DIR)/workload_power_tb.sv \
	    > $(GROUPS_POWER_DIR)/files.f
	$(POWER_SIM) $(SIM_DEFINES) -f $(GROUPS_POWER_DIR)/files.f --top workload_power_tb +test=workload $(POWER_PERIOD) \
	    > $(GROUPS_POWER_DIR)/check.log 2>&1; status=$$?; \
	    grep -E '^(groups window|FIGURE|BENCH)' $(GROUPS_POWER_DIR)/check.log; \
	    if [ $$status -ne 0 ]; then tail -n 20 $(GROUPS_POWER_DIR)/check.log; echo "ir-peak: simulator exit $$status"; exit 1; fi
	window=$$(sed -n 's/^groups window: \([0-9]*\) ps to .*, \([0-9]*\) group records$$/\1 \2/p' \
	    $(GROUPS_POWER_DIR)/check.log); \
	    if [ -z "$$window" ]; then echo "ir-peak: no window in the groups check run"; exit 1; fi; \
	    set -- $$window; \
	    $(POWER_SIM) $(SIM_DEFINES) -f $(GROUPS_POWER_DIR)/files.f --top workload_power_tb +test=workload $(POWER_PERIOD) +stop_after_groups=$$2 \
	    --activity $(GROUPS_POWER_DIR)/activity.saif --activity-scope workload_power_tb.bench.dut \
	    --activity-from $$1 > $(GROUPS_POWER_DIR)/activity.log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ]; then tail -n 20 $(GROUPS_POWER_DIR)/activity.log; echo "ir-peak: simulator exit $$status"; exit 1; fi

# ==================================================================
# Power of each and IR drop at the peak
# ==================================================================
ir-peak: ir-peak-bist ir-peak-workload ir-peak-groups $(IR_PEAK_DEF) scripts/ir_peak.py scripts/ir_peak.tcl
	rm -f $(IR_PEAK_DIR)/report.txt
	$(POWER_PINNED) python3 scripts/ir_peak.py --def $(IR_PEAK_DEF) --spef $(IR_PEAK_SPEF) \
	    --bist $(BIST_POWER_DIR) --bist-sdc $(IR_PEAK_SDC) --bist-bench $(IR_PEAK_BIST_BENCH) \
	    --workload $(WORKLOAD_POWER_DIR) --groups $(GROUPS_POWER_DIR) --workload-sdc $(IR_PEAK_WORKLOAD_SDC) \
	    --taps $(IR_PEAK_TAPS) --threads $(POWER_THREADS) --out $(IR_PEAK_DIR)
