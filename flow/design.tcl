# ------------------------------------------------------------------
# design.tcl    Libraries, netlist or database, and constraints
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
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
read_liberty $cell_lib
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_${sram_corner}.lib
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
