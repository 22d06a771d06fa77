# ------------------------------------------------------------------
# netlist.tcl    Placed netlist for gate-level simulation
# ------------------------------------------------------------------

set from_stage detail_place
source [file join [file dirname [info script]] design.tcl]

write_verilog $results/detail_place.v
