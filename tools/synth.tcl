# ------------------------------------------------------------------
# synth.tcl    Flat gatesyn synthesis of the block
# ------------------------------------------------------------------
# gatesyn tools/synth.tcl top=newent_flc lanes=6 out=build/synth threads=8 sdc=F files..

# ==================================================================
# Arguments
# ==================================================================
array set option {
  top      newent_flc
  defines  {}
  lanes    8
  out      build/synth
  threads  8
  sdc      constraints/func.sdc
  effort   medium
  keep     {}
}
set sources {}
foreach word $argv {
  if {[regexp {^(\w+)=(.*)$} $word -> name value]} {
    if {![info exists option($name)]} { error "unknown option $name" }
    set option($name) $value
  } else {
    lappend sources $word
  }
}
if {![llength $sources]} { error "no source files given" }
file mkdir $option(out)
set_thread_count $option(threads)

# ==================================================================
# Libraries, slow corner
# ==================================================================
set kit    $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
  RM_IHPSG13_1P_512x16_c2_bm_bist
  RM_IHPSG13_2P_512x16_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Scan flops and lockup latches are placed by the layout's scan step.
set_dont_use {sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ==================================================================
# Design rules
# ==================================================================
# Registers keep their RTL names and polarity for the RTL and
# equivalence checks; equal and constant ones stay too.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# Units kept apart, for the size table by unit only
if {$option(keep) ne {}} {
  set_keep_hierarchy {*}[split $option(keep) ,]
}

# A name used ahead of its declaration binds differently between tools.
foreach name [split $option(defines) ,] {
  read_rtl -define $name
}
read_rtl -top $option(top) -parameter LANES=$option(lanes) -later_errors $sources
link_design $option(top)

# Kit cells of the RTL (clock gate, clock and reset muxes, scan_out
# gates) stay as written, also where an input is tied.
set placed [get_cells -filter {ref_name =~ sg13g2_*} *]
if {![llength $placed]} { error "no kit cell instances found in the RTL" }
set_dont_touch $placed
puts "kept kit cells: [llength $placed]"

read_sdc -read_dir /opt/signoff $option(sdc)

# ==================================================================
# Synthesis
# ==================================================================
file delete -force $option(out)/stages
synthesize -effort $option(effort) -stages $option(out)/stages

write_netlist $option(out)/$option(top).v
write_register_record $option(out)/registers.tsv

# ==================================================================
# Reports
# ==================================================================
report_results                        > $option(out)/results.txt
report_cell_usage                     > $option(out)/cell_usage.txt
report_estimate -path_count 4         > $option(out)/estimate.txt
report_checks -path_count 20          > $option(out)/paths.txt
report_checks -path_count 200 -format end > $option(out)/ends.txt
report_check_types                    > $option(out)/design_rules.txt
report_self_check                     > $option(out)/self_check.txt

set logic_cells 0
set logic_area  0.0
set macro_cells 0
set macro_area  0.0
foreach cell [get_cells *] {
  set area [get_property $cell area]
  if {[get_property $cell is_macro]} {
    incr macro_cells
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr logic_cells
    set logic_area [expr {$logic_area + $area}]
  }
}
set flops 0
foreach cell [all_registers -cells -edge_triggered] {
  if {![get_property $cell is_macro]} { incr flops }
}

set summary [open $option(out)/cells.txt w]
puts $summary [format "%-14s %s"    lanes       $option(lanes)]
puts $summary [format "%-14s %d"    cells       $logic_cells]
puts $summary [format "%-14s %.1f"  area_um2    $logic_area]
puts $summary [format "%-14s %d"    flops       $flops]
puts $summary [format "%-14s %d"    macros      $macro_cells]
puts $summary [format "%-14s %.1f"  macro_um2   $macro_area]
puts $summary [format "%-14s %.4f"  wns_ns      [worst_slack -max]]
puts $summary [format "%-14s %.4f"  tns_ns      [total_negative_slack -max]]
close $summary
