# ------------------------------------------------------------------
# macro_paths.tcl    Read paths of the macros and the lanes' select paths
# ------------------------------------------------------------------
# Environment: DEF, MODE, REPORT and SPEF (slow corner). One mode at the
# slow corner, alone in the session as sign-off times it. The check
# fails where a DOUT bit of a macro clocked early (early_macros) drives
# other than one flop's D, or one farther than DOUT_REACH um from the
# pin; the other macros are listed only.

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

foreach name {DEF MODE REPORT} {
  if {![info exists ::env($name)]} {
    error "macro_paths: $name is not set"
  }
}
set mode        $::env(MODE)
set dout_reach  [expr {[info exists ::env(DOUT_REACH)] ? $::env(DOUT_REACH) : 20.0}]
set_thread_count $threads

read_block_lef
read_corner_liberty slow
read_def $::env(DEF)
# Without SPEF (a placed database) the wires are left out.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}
set clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints $mode.sdc]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc worst {paths} {
  if {[llength $paths] == 0} {
    return {}
  }
  return [get_property [lindex $paths 0] slack]
}

proc slack_text {value} {
  return [expr {$value eq {} ? "      -" : [format %+7.3f $value]}]
}

# ==================================================================
# Macros: read register, read paths and input paths
# ==================================================================
set out [open $::env(REPORT) w]
puts $out "Macro paths of $::env(DEF), mode $mode, slow corner"
puts $out [format "%-52s %-32s %5s %8s %9s %9s" macro master bits "reach um" "DOUT ns" "inputs ns"]
set failures {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name  [$inst getName]
  set dout  {}
  set input {}
  set bits  0
  set reach 0.0
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || [string match *CLK $pin_name] || [lsearch -exact {POWER GROUND} [$net getSigType]] >= 0} {
      continue
    }
    if {[regexp {^[AB]_DOUT} $pin_name]} {
      incr bits
      lappend dout [get_pins $name/$pin_name]
      set loads {}
      foreach other [$net getITerms] {
        if {$other ne $iterm && [$other isInputSignal]} {
          lappend loads $other
        }
      }
      set load [lindex $loads 0]
      if {[llength $loads] == 0} {
        continue
      }
      if {([llength $loads] != 1 || [[$load getMTerm] getName] ne "D") && [lsearch -exact $early_macros [$master getName]] >= 0} {
        lappend failures "$name/$pin_name drives [llength $loads] pins, one flop's D expected"
        continue
      }
      lassign [$iterm getAvgXY] found x0 y0
      lassign [$load getAvgXY] found x1 y1
      set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
      set reach [expr {max($reach, $length)}]
      if {$length > $dout_reach && [lsearch -exact $early_macros [$master getName]] >= 0} {
        lappend failures [format "%s/%s is %.1f um from %s, over %.1f" $name $pin_name $length \
          [[$load getInst] getName] $dout_reach]
      }
    } elseif {[$iterm isInputSignal] && [$net getSigType] ne "CLOCK"} {
      lappend input [get_pins $name/$pin_name]
    }
  }
  set dout_slack  [worst [find_timing_paths -path_delay max -through $dout -group_path_count 1]]
  set input_slack [worst [find_timing_paths -path_delay max -to $input -group_path_count 1]]
  puts $out [format "%-52s %-32s %5d %8.1f %9s %9s" $name [$master getName] $bits $reach \
    [slack_text $dout_slack] [slack_text $input_slack]]
}

# ==================================================================
# Lanes into the select
# ==================================================================
# Each lane's match and free registers to write_join and write_open
set select {}
set lanes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_matcher\.(write_join|write_open)} $name]} {
    lappend select [get_cells $name]
  } elseif {[regexp {^u_matcher\.g_lane\\?\[(\d+)\\?\]\.u_lane\.(match_valid|match_age|match_slot|free_valid|free_slot)} \
               $name -> lane]} {
    lappend results($lane) [get_cells $name]
    lappend lanes $lane
  }
}
puts $out ""
puts $out [format "%-6s %10s" lane "select ns"]
foreach lane [lsort -integer -unique $lanes] {
  set slack [worst [find_timing_paths -path_delay max -from $results($lane) -to $select -group_path_count 1]]
  puts $out [format "%-6d %10s" $lane [slack_text $slack]]
}
if {[llength $lanes] == 0 || [llength $select] == 0} {
  lappend failures "no lane result or select registers found"
}

puts $out ""
if {[llength $failures] == 0} {
  puts $out "PASS macro paths $mode"
} else {
  foreach failure $failures {
    puts $out "FAIL macro paths $mode: $failure"
  }
}
close $out
if {[llength $failures] > 0} {
  error "macro_paths: [join [lrange $failures 0 4] {; }]"
}
