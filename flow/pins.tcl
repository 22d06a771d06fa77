# ------------------------------------------------------------------
# pins.tcl    Port placement on the edges of newent_flc
# ------------------------------------------------------------------

# Sourced by floorplan.tcl, which sets the core and the lane gap.

set core_top   [expr {$core_bottom + $core_height}]
set core_right [expr {$core_left + $core_width}]
set middle     [expr {$core_bottom + $core_height / 2.0}]

# ==================================================================
# Clock at the south-west corner
# ==================================================================
place_pin -pin_name clk -layer $pin_ver_layer \
  -location [list [expr {$core_left + $clk_offset}] 0] -force_to_die_boundary

# ==================================================================
# Streams west and east, test and reset south
# ==================================================================
set_io_pin_constraint -pin_names [get_ports s_axis_*] -region [format "left:%.2f-%.2f" \
  [expr {$middle - $input_span / 2.0}] [expr {$middle + $input_span / 2.0}]]
set_io_pin_constraint -pin_names [get_ports m_axis_*] -region [format "right:%.2f-%.2f" \
  [expr {$core_bottom + $select_low}] [expr {$core_bottom + $select_high}]]
set_io_pin_constraint -pin_names [get_ports $south_pins] -region [format "bottom:%.2f-%.2f" \
  [expr {$core_left + $clk_offset + 20.0}] [expr {$core_left + $core_width / 2.0}]]

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer
