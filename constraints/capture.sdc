# ------------------------------------------------------------------
# capture.sdc    Scan capture, clk at 25 MHz
# ------------------------------------------------------------------
# scan_en is left free here and timed as an input, so both the capture
# paths and the turn of the enable between shift and capture are
# checked.

# ==================================================================
# Clocks
# ==================================================================
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name tck -period 50.0 [get_ports tck]

# ==================================================================
# Mode
# ==================================================================
# scan_mode runs the TAP from clk, bypasses the reset synchronizer and
# opens the scan_out gates.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] scan.sdc]
