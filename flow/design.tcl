# ------------------------------------------------------------------
# design.tcl    Libraries, netlist or database, and constraints
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] extraction.tcl]
set netlist  $::env(NETLIST)
set sdc_file $::env(SDC)
set results  $::env(RESULTS)
set_thread_count $threads

# ==================================================================
# Libraries
# ==================================================================
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
# Stages from the clock tree on time the slow and the fast corner.
if {[info exists both_corners]} {
  define_corners slow fast
  read_liberty -corner slow $cell_lib
  read_liberty -corner fast $fast_cell_lib
  foreach master $sram_masters {
    read_liberty -corner slow $kit/sg13g2_sram/lib/${master}_${sram_corner}.lib
    read_liberty -corner fast $kit/sg13g2_sram/lib/${master}_${fast_sram_corner}.lib
  }
} else {
  read_liberty $cell_lib
  foreach master $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_${sram_corner}.lib
  }
}

# ==================================================================
# Design
# ==================================================================
if {[info exists from_stage]} {
  read_db $results/$from_stage.odb
} else {
  read_verilog $netlist
  link_design $design
}
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use

# ==================================================================
# Helpers
# ==================================================================
# Hold is mended with delay cells alone, first in the functional view
# with scan_en free, so that the scan paths count, and then under the
# capture constraints, where the TAP runs on clk and the scan ports
# have input delays.
proc hold_views {} {
  return [list $::sdc_file [file join [file dirname $::sdc_file] $::test_sdc]]
}

proc read_view {constraints} {
  read_sdc $constraints
  set_propagated_clock [all_clocks]
  if {$constraints eq $::sdc_file} {
    unset_case_analysis [get_ports scan_en]
  }
}

proc repair_hold {margin} {
  set_dont_use $::plain_buffers
  foreach constraints [hold_views] {
    read_view $constraints
    repair_timing -hold -hold_margin $margin
  }
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
  unset_dont_use $::plain_buffers
}

proc worst_hold {} {
  set worst {}
  foreach constraints [hold_views] {
    read_view $constraints
    with_output_to_variable line {report_worst_slack -min -digits 4}
    regexp {worst slack min (\S+)} $line -> slack
    set worst [expr {$worst eq {} ? $slack : min($worst, $slack)}]
  }
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
  return $worst
}

# Timing sees extracted wires only through a SPEF file, read for each
# corner.
proc extract_for_timing {name} {
  use_lef_cut_resistances
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::results/$name.spef
  if {[info exists ::both_corners]} {
    foreach corner {slow fast} {
      read_spef -corner $corner $::results/$name.spef
    }
  } else {
    read_spef $::results/$name.spef
  }
}

proc save_stage {name} {
  write_db  $::results/$name.odb
  write_def $::results/$name.def
}

# Synthesis leaves most logic unnamed (_123_), so such a cell is counted
# with the nearest named cell, mostly a register, that it feeds.
proc find_owners {} {
  global owner
  set block [ord::get_db_block]
  set queue {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set driver([$iterm getNet]) $inst
      }
    }
    if {![regexp {^_[0-9]+_$} [$inst getName]]} {
      set owner($inst) [$inst getName]
      lappend queue $inst
    }
  }
  while {[llength $queue] > 0} {
    set next {}
    foreach inst $queue {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || ![info exists driver($net)]} {
          continue
        }
        set source $driver($net)
        if {![info exists owner($source)]} {
          set owner($source) $owner($inst)
          lappend next $source
        }
      }
    }
    set queue $next
  }
}

proc owner_name {inst} {
  if {[info exists ::owner($inst)]} {
    return $::owner($inst)
  }
  return [$inst getName]
}

proc matching_insts {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [owner_name $inst]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}
