# ------------------------------------------------------------------
# port_slacks.tcl    Setup and hold slack at every port, one view
# ------------------------------------------------------------------
# Environment: SIDE (block or model), MODE, CORNER, SDC, OUT; for the
# block the nominal SPEF, and RC_CORNER to scale it for another corner
# than CORNER; for the model LEF, LIBERTY and NETLIST. The block side
# times the routed database, the model side a wrapper that passes every
# port of the block's netlist straight to one instance of the model.

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] .. flow extraction.tcl]

foreach name {SIDE MODE CORNER SDC OUT} {
  if {![info exists ::env($name)]} {
    error "port_slacks: $name is not set"
  }
}
set side   $::env(SIDE)
set out    $::env(OUT)

# ==================================================================
# Design
# ==================================================================
switch -- $side {
  block {
    read_block_lef
    read_corner_liberty $::env(CORNER)
    read_db $::env(RESULTS)/final.odb
  }
  model {
    read_lef $tech_lef
    read_lef $::env(LEF)
    read_liberty $::env(LIBERTY)

    set ports {}
    set netlist [open $::env(NETLIST)]
    while {[gets $netlist line] >= 0} {
      if {[regexp {^\s*(wire|sg13g2_|RM_)} $line]} {
        break
      }
      if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction width name]} {
        lappend ports [list $direction $width $name]
      }
    }
    close $netlist
    if {[llength $ports] == 0} {
      error "port_slacks: no ports read from $::env(NETLIST)"
    }
    set wrapper [file rootname $out].v
    set handle [open $wrapper w]
    puts $handle "module ${design}_wrapper ([join [lmap port $ports {lindex $port 2}] {, }]);"
    foreach port $ports {
      lassign $port direction width name
      puts $handle "  $direction $width $name;"
    }
    puts $handle "  $design u_block ([join [lmap port $ports {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    link_design ${design}_wrapper
  }
  default {
    error "port_slacks: SIDE is block or model, not $side"
  }
}

# ==================================================================
# Constraints and parasitics
# ==================================================================
# The model has no register pin for a reference, so both sides count
# the port budgets from the clock port's own edge: the constraints are
# read as before the tree, and the clocks propagated here.
set clock_tree_built 0
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# The block's SPEF is scaled for the corner here, as sign-off scales it,
# and not taken from the copy that the model was written from.
if {$side eq "block"} {
  set rc_corner [expr {[info exists ::env(RC_CORNER)] ? $::env(RC_CORNER) : $::env(CORNER)}]
  source $platform/setRC.tcl
  set corner_spef [file rootname $out].spef
  scale_spef $::env(SPEF) $corner_spef $rc_corner
  read_spef $corner_spef
  file delete $corner_spef
}

# ==================================================================
# Slacks
# ==================================================================
# A clock port's slack is that of every path that its clock reaches, so
# it is marked and left to the comparison to skip.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set handle [open $out w]
puts $handle "# port\tdirection\tsetup_ns\thold_ns"
set count 0
set by_name {}
foreach port [get_ports *] {
  dict set by_name [get_full_name $port] $port
}
foreach name [lsort [dict keys $by_name]] {
  set port [dict get $by_name $name]
  if {$name in {VDD VSS}} {
    continue
  }
  set direction [expr {$name in $clock_ports ? "clock" : [get_property $port direction]}]
  puts $handle [format "%s\t%s\t%s\t%s" $name $direction \
    [get_property $port slack_max] [get_property $port slack_min]]
  incr count
}
close $handle
set parasitics [expr {$side eq "block" ? ", capacitance of $rc_corner" : ""}]
puts "port_slacks: $side $::env(MODE) $::env(CORNER)$parasitics, $count ports written to $out"
