# ------------------------------------------------------------------
# func.sdc    Functional mode, clk at 120 or 135 MHz
# ------------------------------------------------------------------

# ==================================================================
# Clocks
# ==================================================================
# The speed grade sets CLK_PERIOD_NS to 7.407; the 120 MHz blocks
# leave it unset.
set clk_period [expr {[info exists ::env(CLK_PERIOD_NS)] ? $::env(CLK_PERIOD_NS) : 8.333}]

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period 50.0  [get_ports tck]

# ==================================================================
# Mode
# ==================================================================
# scan_mode selects tck for the TAP and the synchronized core reset,
# and holds every scan_out low.
set_case_analysis 0 [get_ports scan_mode]

# scan_en opens every clock gate and, once the chains are stitched,
# selects the scan input of every flop.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# ==================================================================
# TAP ports on tck
# ==================================================================
set tap_clock  [at_mean_arrival tck]
set tap_in     [get_ports {tms tdi}]
set tap_out    [get_ports {tdo tdo_en}]

set_input_delay  {*}$tap_clock -max 25.0 $tap_in
set_input_delay  {*}$tap_clock -min 0.0  $tap_in
set_output_delay {*}$tap_clock -max 25.0 $tap_out
set_output_delay {*}$tap_clock -min 0.0  $tap_out

# ==================================================================
# Scan ports on clk
# ==================================================================
# scan_en holds every scan flop on its functional input and scan_mode
# holds scan_out low, so these ports carry nothing here. They are timed
# like the stream ports so that the first and last flop of each chain
# keep a check.
set scan_in    [get_ports {scan_in[*]}]
set scan_out   [get_ports {scan_out[*]}]

set_input_delay  {*}$core_clock -max 3.75 $scan_in
set_input_delay  {*}$core_clock -min 0.0  $scan_in
set_output_delay {*}$core_clock -max 3.35 $scan_out
set_output_delay {*}$core_clock -min 0.0  $scan_out

# ==================================================================
# Crossings between tck and clk
# ==================================================================
# The BIST request enters a two-flop synchronizer in the core. One clk
# period keeps the crossing short against the synchronizer's cycle.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]

# The BIST state, as a two-bit Gray code, and the core reset enter
# two-flop synchronizers in the TAP, and the fail bits are sampled only
# once the synchronized code reads done. The code steps at most once a
# clk cycle, so one clk period keeps its steps in order at the TAP and
# bounds the skew of the fail bits.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]

# The clocks are unrelated, so a hold check across them means nothing.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# The clocks are unrelated, so a hold check across them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# ==================================================================
# Asynchronous resets
# ==================================================================
# rst_n reaches only the reset synchronizer here, and trst_n clears the
# TAP at any time. Both are bounded to one clk period so that assertion
# reaches every flop within a cycle.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n trst_n}]

# Neither reset input has a clock, so there is no hold edge to check.
set_false_path -hold -from [get_ports {rst_n trst_n}]
