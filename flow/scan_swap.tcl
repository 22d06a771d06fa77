# ------------------------------------------------------------------
# scan_swap.tcl    Every flip-flop to its scan equivalent
# ------------------------------------------------------------------

set from_stage pdn
source [file join [file dirname [info script]] design.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# ==================================================================
# Enable and tie nets
# ==================================================================
set enable_term [$block findBTerm $scan_enable_net]
if {$enable_term eq "NULL" || [$enable_term getNet] eq "NULL"} {
  error "no net on port $scan_enable_net"
}
set enable [$enable_term getNet]

# The chains are stitched after the first placement; until then every
# scan input hangs on one tie cell, which repair buffers.
set tie_master [$db findMaster $tie_low_cell]
set tie        [odb::dbInst_create $block $tie_master scan_tie]
set tie_net    [odb::dbNet_create $block scan_tie_low]
[$tie findITerm $tie_low_port] connect $tie_net

# ==================================================================
# Swap
# ==================================================================
array set scan_of $scan_pairs
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![info exists scan_of($plain)]} {
    continue
  }
  set master [$db findMaster $scan_of($plain)]
  if {$master eq "NULL"} {
    error "no cell $scan_of($plain) for $plain"
  }
  # swapMaster refuses a master with more pins, so the flop is built
  # anew under its own name, with its nets.
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $enable
  [$inst findITerm SCD] connect $tie_net
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[info exists scan_of([[$inst getMaster] getName])]} {
    incr left
  }
}
if {$left > 0} {
  error "$left flip-flops have no scan equivalent"
}
puts "Scan: $swapped flip-flops swapped, SCE on $scan_enable_net, SCD on [$tie getName]"

global_connect
save_stage scan
