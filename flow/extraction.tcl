# ------------------------------------------------------------------
# extraction.tcl    Via resistances of the technology LEF
# ------------------------------------------------------------------

# The platform's set_layer_rc gives vias 2 ohm where the technology LEF
# gives 20, and extraction takes the database's value, so the flow's
# slack came 0.3 ns better than sign-off's on a path of weak drivers
# (runs/12). Before each extraction the cut layers get the LEF's values
# back, as sign-off extracts with them.
proc lef_cut_resistances {} {
  set handle [open $::tech_lef]
  set text [read $handle]
  close $handle
  set values {}
  foreach {match name body} [regexp -all -inline {LAYER\s+(\S+)\s*\n((?:(?!\n\s*END\s).)*?TYPE\s+CUT(?:(?!\n\s*END\s).)*)} $text] {
    if {[regexp {\n\s*RESISTANCE\s+([0-9.]+)\s*;} $body -> ohms]} {
      dict set values $name $ohms
    }
  }
  if {[dict size $values] == 0} {
    error "no cut layer resistance in $::tech_lef"
  }
  return $values
}

proc use_lef_cut_resistances {} {
  set tech [ord::get_db_tech]
  dict for {name ohms} [lef_cut_resistances] {
    [$tech findLayer $name] setResistance $ohms
  }
}

# A copy of a SPEF with its capacitance unit scaled by the corner's
# factor (rc_scale), which is how sign-off times the slow and fast
# corners from one extraction.
proc scale_spef {source target corner} {
  set factor [dict get $::rc_scale $corner]
  set input  [open $source]
  set output [open $target w]
  set scaled 0
  while {[gets $input line] >= 0} {
    if {!$scaled && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> unit name]} {
      set line "*C_UNIT [expr {$unit * $factor}] $name"
      set scaled 1
    }
    puts $output $line
  }
  close $input
  close $output
  if {!$scaled} {
    error "no capacitance unit in $source"
  }
}
