# ------------------------------------------------------------------
# finish.tcl    Final database, DEF and netlist
# ------------------------------------------------------------------

set from_stage eco
source [file join [file dirname [info script]] design.tcl]

save_stage final

# The netlist leaves out the fill cells, which have no logic.
write_verilog -remove_cells $fill_cells $results/final.v
