# ------------------------------------------------------------------
# clock_report.tcl    Insertion delay and skew of every clock sink
# ------------------------------------------------------------------
# Environment: DEF, MODE, CORNER, REPORT; LATENCY_LIMIT, SKEW_LIMIT,
# MACRO_LIMIT and EARLY_WINDOW in ns; SPARE_SINKS. The latency of a sink
# is the middle of its early and late arrival of the rising edge, as the
# port budgets take it.

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow extraction.tcl]

foreach name {DEF MODE CORNER REPORT} {
  if {![info exists ::env($name)]} {
    error "clock_report: $name is not set"
  }
}
set def_file      $::env(DEF)
set mode          $::env(MODE)
set corner        $::env(CORNER)
set report_file   $::env(REPORT)
set latency_limit [expr {[info exists ::env(LATENCY_LIMIT)] ? $::env(LATENCY_LIMIT) : 3.0}]
set skew_limit    [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 0.7}]
# Each macro clock pin stays this close to the register mean, in ns,
# but for the masters clocked early on purpose (early_macros of the
# layout settings): at the slow corner they stand inside their window
# before the mean, and at the fast one early by no more than its far end.
set macro_limit   [expr {[info exists ::env(MACRO_LIMIT)] ? $::env(MACRO_LIMIT) : 0.15}]
set sdc_file      [file join [file dirname [info script]] .. constraints $mode.sdc]
set_thread_count $threads

switch -- $corner {
  slow {
    set libraries [list $cell_lib]
    set macro_corner $sram_corner
  }
  fast {
    set libraries [list $fast_cell_lib]
    set macro_corner $fast_sram_corner
  }
  default {
    error "clock_report: no corner $corner"
  }
}
foreach master $sram_masters {
  lappend libraries $kit/sg13g2_sram/lib/${master}_${macro_corner}.lib
}

# ==================================================================
# Design
# ==================================================================
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
foreach library $libraries {
  read_liberty $library
}
read_def $def_file

# Port budgets do not bear on the tree, so the constraints are read as
# before it and the clocks propagated here.
set clock_tree_built 0
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# Timing sees extracted wires only through a SPEF file, here with the
# corner's capacitance scaled as sign-off scales it.
if {$routed} {
  set spef_file [file rootname $report_file].spef
  use_lef_cut_resistances
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef_file.nominal
  scale_spef $spef_file.nominal $spef_file $corner
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}

# ==================================================================
# Sinks
# ==================================================================
# Register and latch clock pins, and the clock pins of the macros. A
# clock gate or multiplexer passes the clock on and is no sink.
proc passes_clock {instance} {
  foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
    if {[get_property $pin is_clock]} {
      return 1
    }
  }
  return 0
}

# Spare flops (spare_...) have their clock pin on a tie net and are left
# out by name. SPARE_SINKS=1 counts those whose clock pin is on a clock
# net, for a layout that hangs them on leaf nets of the tree.
set spare_sinks [expr {[info exists ::env(SPARE_SINKS)] && $::env(SPARE_SINKS) eq "1"}]
set spares_in  0
set spares_out 0
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match spare_* [get_full_name $cell]]} {
    if {$spare_sinks && [llength [get_property $pin clocks]] > 0} {
      lappend sinks $pin
      incr spares_in
    } else {
      incr spares_out
    }
    continue
  }
  if {![passes_clock $cell]} {
    lappend sinks $pin
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "" && [get_property $pin is_clock]} {
      lappend sinks $pin
    }
  }
}
set unique {}
foreach pin $sinks {
  dict set unique [get_full_name $pin] $pin
}
set sinks [dict values $unique]
if {[llength $sinks] == 0} {
  error "clock_report: no clock sinks in $def_file"
}

# ==================================================================
# Latency by clock
# ==================================================================
array set latency {}
set untimed {}
foreach pin $sinks {
  set clocks [get_property $pin clocks]
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {[llength $clocks] == 0 || $early eq "" || $late eq "" || abs($late) > 1e6} {
    lappend untimed [get_full_name $pin]
    continue
  }
  set master [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
  set kind [expr {[$master isBlock] ? ([lsearch -exact $early_macros [$master getName]] >= 0 ? "early" : "macro") \
    : "register"}]
  foreach clock $clocks {
    lappend latency([get_name $clock]) [list [expr {($early + $late) / 2.0}] $kind [get_full_name $pin]]
  }
}

# Every sink's early and late arrival, where SINKS names a file
if {[info exists ::env(SINKS)]} {
  set handle [open $::env(SINKS) w]
  puts $handle "# clock\tpin\tearly_ns\tlate_ns ($def_file, mode $mode, corner $corner)"
  foreach pin $sinks {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($late) > 1e6} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      puts $handle [format "%s\t%s\t%.4f\t%.4f" [get_name $clock] [get_full_name $pin] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
  }
  close $handle
}

set out [open $report_file w]
puts $out "Clock sinks of $def_file, mode $mode, corner $corner"
puts $out [format "Limits: insertion %.3f ns, skew %.3f ns, macro pins %.3f ns of the register mean" \
  $latency_limit $skew_limit $macro_limit]
if {$spare_sinks} {
  puts $out "Spare flops: $spares_in on a clock net counted as sinks (SPARE_SINKS=1), $spares_out left out"
} else {
  puts $out "Spare flops: $spares_out left out of the sinks by name"
}
# EARLY_WINDOW moves the window, for a run that must fail
if {[info exists ::env(EARLY_WINDOW)]} {
  set macro_early_window $::env(EARLY_WINDOW)
}

# A miss of the early window that signoff/pending lists under
# early_macro_window, with its figure and cause, is reported as open and
# does not stop the build; a run with EARLY_WINDOW takes no such row.
set early_open 0
set pending_file [file join [file dirname [info script]] .. signoff pending]
if {![info exists ::env(EARLY_WINDOW)] && [file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^early_macro_window\s} $line]} {
      set early_open 1
    }
  }
  close $handle
}
lassign $macro_early_window early_low early_high
if {[llength $early_macros] > 0} {
  puts $out [format "Early macros (%s): %.3f to %.3f ns before the register mean at the slow corner" \
    [join $early_macros {, }] $early_low $early_high]
}
puts $out ""
puts $out [format "%-6s %6s %6s %9s %9s %9s %9s %9s %9s %9s" clock sinks macros "min ns" "max ns" "skew ns" \
  "reg mean" "mac mean" "mac min" "mac max"]
set failures {}
set open_items {}
foreach clock [lsort [array names latency]] {
  set entries [lsort -real -index 0 $latency($clock)]
  set low  [lindex $entries 0]
  set high [lindex $entries end]
  set skew [expr {[lindex $high 0] - [lindex $low 0]}]
  set sums(register) 0.0
  set sums(macro) 0.0
  set counts(register) 0
  set counts(macro) 0
  foreach entry $entries {
    set kind [expr {[lindex $entry 1] eq "register" ? "register" : "macro"}]
    set sums($kind) [expr {$sums($kind) + [lindex $entry 0]}]
    incr counts($kind)
  }
  set means {}
  foreach kind {register macro} {
    if {$counts($kind) > 0} {
      lappend means [format %9.3f [expr {$sums($kind) / $counts($kind)}]]
    } else {
      lappend means [format %9s -]
    }
  }
  # Macro pins by their offset from the register mean
  set offsets {}
  if {$counts(register) > 0} {
    set register_mean [expr {$sums(register) / $counts(register)}]
    foreach entry $entries {
      if {[lindex $entry 1] ne "register"} {
        lappend offsets [list [expr {[lindex $entry 0] - $register_mean}] [lindex $entry 2] [lindex $entry 1]]
      }
    }
  }
  set offsets [lsort -real -index 0 $offsets]
  if {[llength $offsets] > 0} {
    lappend means [format %+9.3f [lindex $offsets 0 0]] [format %+9.3f [lindex $offsets end 0]]
  } else {
    lappend means [format %9s -] [format %9s -]
  }
  puts $out [format "%-6s %6d %6d %9.3f %9.3f %9.3f %s %s %s %s" $clock [llength $entries] $counts(macro) \
    [lindex $low 0] [lindex $high 0] $skew {*}$means]
  foreach entry [lrange $entries 0 4] {
    puts $out [format "       early %9.3f %s" [lindex $entry 0] [lindex $entry 2]]
  }
  foreach entry [lrange $entries end-4 end] {
    puts $out [format "       late  %9.3f %s" [lindex $entry 0] [lindex $entry 2]]
  }
  if {[lindex $high 0] > $latency_limit} {
    lappend failures [format "%s insertion %.3f ns over %.3f" $clock [lindex $high 0] $latency_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.3f ns over %.3f" $clock $skew $skew_limit]
  }
  foreach offset $offsets {
    lassign $offset value name kind
    if {$kind eq "macro" && abs($value) > $macro_limit} {
      lappend failures [format "%s macro pin %s %+.3f ns from the register mean, over %.3f" $clock \
        $name $value $macro_limit]
    } elseif {$kind eq "early" && $corner eq "slow" && ($value > -$early_low || $value < -$early_high)} {
      set text [format "%s early macro pin %s %+.3f ns from the register mean, outside -%.3f to -%.3f" \
        $clock $name $value $early_high $early_low]
      if {$early_open} {
        lappend open_items $text
      } else {
        lappend failures $text
      }
    } elseif {$kind eq "early" && $corner ne "slow" && ($value > $macro_limit || $value < -$early_high)} {
      lappend failures [format "%s early macro pin %s %+.3f ns from the register mean, outside -%.3f to +%.3f" \
        $clock $name $value $early_high $macro_limit]
    }
  }
  # Each pin clocked early, with its offset
  foreach offset $offsets {
    if {[lindex $offset 2] eq "early"} {
      puts $out [format "       early macro %+7.3f %s" [lindex $offset 0] [lindex $offset 1]]
    }
  }
}
if {[llength $untimed] > 0} {
  lappend failures "[llength $untimed] sinks without a clock arrival, such as [lindex $untimed 0]"
}

puts $out ""
foreach item $open_items {
  puts $out "OPEN clock $mode $corner: $item (signoff/pending: early_macro_window)"
}
if {[llength $failures] == 0} {
  puts $out "PASS clock $mode $corner"
} else {
  foreach failure $failures {
    puts $out "FAIL clock $mode $corner: $failure"
  }
}
close $out
if {[llength $failures] > 0} {
  error "clock_report: [join $failures {; }]"
}
