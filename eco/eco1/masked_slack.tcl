# ------------------------------------------------------------------
# masked_slack.tcl    Slack at the write enables that ECO 1 masks
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. .. flow extraction.tcl]
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_liberty $cell_lib
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_${sram_corner}.lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. .. constraints func.sdc]
set_propagated_clock [all_clocks]

# ==================================================================
# Masked ends
# ==================================================================
set out [open $::env(OUT) w]
puts $out "Setup slack at the masked ends, func mode, slow corner, $::env(DEF)"
set ends {}
foreach pattern {u_matcher.write_join* u_matcher.write_open* u_matcher.joined* u_matcher.opened*} {
  foreach cell [get_cells $pattern] {
    set pin [get_pins -quiet [get_full_name $cell]/D]
    if {$pin ne "" && [string match *sdfrbp* [get_property $cell ref_name]]} {
      lappend ends $pin
    }
  }
}
foreach pin $ends {
  set path [find_timing_paths -to $pin -path_delay max]
  puts $out [format "%-45s %8.3f" [get_full_name $pin] [get_property $path slack]]
}
puts $out ""
puts $out "Worst path into them"
close $out
report_checks -to $ends -path_delay max -digits 3 -fields {fanout cap slew} >> $::env(OUT)
