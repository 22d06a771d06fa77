# ------------------------------------------------------------------
# shift.sdc    Scan shift, clk at 25 MHz
# ------------------------------------------------------------------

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

# scan_en selects the scan input of every flop and holds every clock
# gate open for the whole shift.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] scan.sdc]
