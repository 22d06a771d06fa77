# ------------------------------------------------------------------
# common.sdc    Margins, drive, load and stream ports
# ------------------------------------------------------------------
# Sourced by every mode file once its clocks and case analysis stand.

# ==================================================================
# Margins
# ==================================================================
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ==================================================================
# Board
# ==================================================================
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ==================================================================
# Stream ports on clk
# ==================================================================
source /opt/signoff/sdc.tcl

set core_clock   [at_mean_arrival clk]
set stream_in    [get_ports {s_axis_tdata[*] s_axis_tvalid m_axis_tready}]
set stream_out   [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]

set_input_delay  {*}$core_clock -max 3.75 $stream_in
set_input_delay  {*}$core_clock -min 0.0  $stream_in
set_output_delay {*}$core_clock -max 3.35 $stream_out
set_output_delay {*}$core_clock -min 0.0  $stream_out
