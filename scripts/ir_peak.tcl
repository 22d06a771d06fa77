# ------------------------------------------------------------------
# ir_peak.tcl    Power and static IR drop of one activity window
# ------------------------------------------------------------------
# Run by scripts/ir_peak.py, which sets the environment and judges
# the figures. A failing case, the grid fed from one tap a rail:
#   make ir-peak IR_PEAK_TAPS=1

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

foreach name {IR_DEF IR_SDC IR_SPEF IR_ACTIVITY IR_SCOPE IR_OUT IR_TAPS IR_CORNER IR_SUPPLY IR_THREADS} {
  if {![info exists ::env($name)]} {
    error "ir_peak: $name is not set"
  }
}
set_thread_count $::env(IR_THREADS)

# ==================================================================
# Libraries of the corner
# ==================================================================
read_block_lef
read_corner_liberty $::env(IR_CORNER)

# ==================================================================
# Layout
# ==================================================================
read_def $::env(IR_DEF)
read_sdc $::env(IR_SDC)
set_propagated_clock [all_clocks]

if {$::env(IR_SPEF) ne ""} {
  read_spef $::env(IR_SPEF)
  puts "Parasitics: $::env(IR_SPEF)"
} else {
  puts "Parasitics: none, pin loads only"
}

# ==================================================================
# Activity
# ==================================================================
set activity_file $::env(IR_ACTIVITY)
set scope         $::env(IR_SCOPE)
read_saif -scope $scope $activity_file

# The simulator's SAIF lists the nets of the flat netlist, and read_saif
# annotates only pins, so it reaches the ports alone. Each net's toggles
# and high time are set on every pin of the net below, nets of equal
# activity in one command.
set tick_ps  [dict create fs 0.001 ps 1.0 ns 1000.0 us 1000000.0]
set path     {}
set in_nets  0
set duration {}
set handle   [open $activity_file r]
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {[regexp {^\(TIMESCALE\s+(\d+)\s*(\w+)\)$} $line -> count unit]} {
    set tick_ns [expr {$count * [dict get $tick_ps $unit] / 1000.0}]
  } elseif {[regexp {^\(DURATION\s+(\d+)\)$} $line -> count]} {
    set duration $count
  } elseif {[regexp {^\(INSTANCE\s+(\S+)$} $line -> name]} {
    lappend path $name
  } elseif {$line eq "(NET"} {
    set in_nets 1
  } elseif {$line eq ")"} {
    if {$in_nets} {
      set in_nets 0
    } else {
      set path [lrange $path 0 end-1]
    }
  } elseif {$in_nets && [join $path /] eq $scope
            && [regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)} $line -> name low high toggles]} {
    set recorded([string map {\\ {}} $name]) [list $toggles $high]
  }
}
close $handle
if {$duration eq {} || ![info exists tick_ns]} {
  error "ir_peak: no TIMESCALE or DURATION in $activity_file"
}
set window_ns [expr {$duration * $tick_ns}]

set nets_found   0
set nets_missing 0
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  if {$name in {VDD VSS}} {
    continue
  }
  if {[info exists recorded($name)]} {
    lappend alike($recorded($name)) $net
    incr nets_found
  } else {
    incr nets_missing
  }
}
foreach key [array names alike] {
  lassign $key toggles high
  set pins [get_pins -quiet -of_objects $alike($key)]
  if {[llength $pins] > 0} {
    set_power_activity -pins $pins -density [expr {$toggles / $window_ns}] \
      -duty [expr {double($high) / $duration}]
  }
}
puts [format "Activity: window %.3f ns, %d nets annotated, %d not found" $window_ns $nets_found $nets_missing]
report_activity_annotation

# ==================================================================
# Power
# ==================================================================
report_power -digits 6

# ==================================================================
# Static IR drop per rail
# ==================================================================
# Each rail is fed at its own block pins, the TopMetal1 taps of the
# DEF, each a source the size of the tap's width. IR_TAPS other than
# "all" keeps only that many taps of each rail, in DEF order.
set out    $::env(IR_OUT)
set taps   $::env(IR_TAPS)
set supply $::env(IR_SUPPLY)
set block  [ord::get_db_block]

foreach rail {VDD VSS} volts [list $supply 0.0] {
  set sources {}
  foreach bterm [[$block findNet $rail] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        set x    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set size [ord::dbu_to_microns [expr {min([$box getDX], [$box getDY])}]]
        lappend sources "$x,$y,$size,$volts"
      }
    }
  }
  if {$taps ne "all"} {
    set sources [lrange $sources 0 [expr {$taps - 1}]]
  }
  if {[llength $sources] == 0} {
    error "ir_peak: $rail has no TopMetal1 pin shape"
  }

  set source_file $out/$rail.vsrc
  set handle [open $source_file w]
  puts $handle [join $sources \n]
  close $handle
  puts "Rail $rail: [llength $sources] taps, [join $sources { }]"

  set_pdnsim_net_voltage -net $rail -voltage $volts
  # The current of each grid resistor goes to RAIL.em.csv, in amperes,
  # for the current density check (scripts/current_density.py).
  analyze_power_grid -net $rail -vsrc $source_file -enable_em -em_outfile $out/$rail.em.csv \
    -voltage_file $out/$rail.voltage.csv -error_file $out/$rail.errors.txt
}

puts "ir_peak: done"
