# ------------------------------------------------------------------
# scan.sdc    Ports and resets shared by shift and capture
# ------------------------------------------------------------------
# Sourced by the test mode files once clocks and case analysis stand.

source [file join [file dirname [info script]] common.sdc]

# ==================================================================
# TAP ports on clk
# ==================================================================
# The clock mux runs the TAP from clk, so tck has no sinks here.
set tap_in     [get_ports {tms tdi}]
set tap_out    [get_ports {tdo tdo_en}]

set_input_delay  {*}$core_clock -max 25.0 $tap_in
set_input_delay  {*}$core_clock -min 0.0  $tap_in
set_output_delay {*}$core_clock -max 25.0 $tap_out
set_output_delay {*}$core_clock -min 0.0  $tap_out

# ==================================================================
# Scan ports on clk
# ==================================================================
set scan_in    [get_ports {scan_mode scan_en scan_in[*]}]
set scan_out   [get_ports {scan_out[*]}]

set_input_delay  {*}$core_clock -max 20.0 $scan_in
set_input_delay  {*}$core_clock -min 0.0  $scan_in
set_output_delay {*}$core_clock -max 20.0 $scan_out
set_output_delay {*}$core_clock -min 0.0  $scan_out

# ==================================================================
# Asynchronous reset
# ==================================================================
# rst_n bypasses the synchronizer and clears the core and the TAP
# directly. It is bounded to one clk period so that assertion reaches
# every flop within a cycle.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]

# rst_n has no clock, so there is no hold edge to check.
set_false_path -hold -from [get_ports rst_n]
