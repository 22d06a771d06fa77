# ------------------------------------------------------------------
# floorplan.tcl    Outline, macro placement and pins of the block
# ------------------------------------------------------------------

source [file join [file dirname [info script]] design.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# ==================================================================
# Area with scan flip-flops
# ==================================================================
array set scan_of $scan_pairs
set cell_total  0.0
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[info exists scan_of([$master getName])]} {
    set master [$db findMaster $scan_of([$master getName])]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_total [expr {$macro_total + $area}]
  } else {
    set cell_total [expr {$cell_total + $area}]
  }
}

# ==================================================================
# Outline
# ==================================================================
# The die is exactly 1.5:1 on whole rows and sites; the core keeps
# the utilization within a fraction of a point of the aim.
foreach library [$db getLibs] {
  if {[$library findSite $site] ne "NULL"} {
    set site_master [$library findSite $site]
  }
}
set row_height  [ord::dbu_to_microns [$site_master getHeight]]
set site_width  [ord::dbu_to_microns [$site_master getWidth]]

# With core_rows set, the outline handed to the chip is kept and only
# the utilization follows the netlist.
set core_need   [expr {($cell_total + $macro_total) / $utilization}]
if {[info exists core_rows]} {
  set rows $core_rows
} else {
  set rows [expr {round(sqrt($core_need / $aspect) / $row_height)}]
}
set core_height [expr {$rows * $row_height}]
set core_left   [expr {ceil($core_margin / $site_width) * $site_width}]
set core_bottom [expr {ceil($core_margin / $row_height) * $row_height}]
set die_height  [expr {$core_height + 2 * $core_bottom}]
set die_width   [expr {round($aspect * $die_height / $site_width) * $site_width}]
set core_width  [expr {floor(($die_width - 2 * $core_left) / $site_width) * $site_width}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom [expr {$core_left + $core_width}] [expr {$core_bottom + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

puts [format "Floorplan: cells %.0f um2 with scan, macros %.0f um2" $cell_total $macro_total]
puts [format "Floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.2f %%" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_total + $macro_total) / ($core_width * $core_height)}]]

# ==================================================================
# Macros by query
# ==================================================================
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances of $master match $pattern, one expected"
  }
  return [lindex $found 0]
}

proc macro_size {master} {
  set master [[ord::get_db] findMaster $master]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc channel {area length} {
  set height [expr {$area * $::cell_growth / ($::channel_density * $length) + 2 * $::macro_halo}]
  return [expr {max($height, $::channel_min)}]
}

lassign [macro_size $label_master]  label_w  label_h
lassign [macro_size $parent_master] parent_w parent_h
lassign [macro_size $sums_master]   sums_w   sums_h
lassign [macro_size $bank_master]   bank_w   bank_h

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master || ![string match $bank_pattern [$inst getName]]} {
    continue
  }
  if {![regexp $lane_regexp [$inst getName] -> lane]} {
    error "flash bank [$inst getName] has no lane index"
  }
  set bank($lane) $inst
  lappend banks $lane
}
set expected {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend expected $lane
}
if {[lsort -integer $banks] ne $expected} {
  error "flash banks found for lanes [lsort -integer $banks], 0 to [expr {$lanes - 1}] expected"
}

# ==================================================================
# Channel sizes from the cells that they hold
# ==================================================================
find_owners
foreach lane [lsort -integer $banks] {
  set lane_area($lane) 0.0
}
set select_area [cell_area [matching_insts $select_cells]]
foreach inst [$block getInsts] {
  if {[regexp $lane_regexp [owner_name $inst] -> lane] && [info exists lane_area($lane)]} {
    set area [cell_area [list $inst]]
    set lane_area($lane) [expr {$lane_area($lane) + $area}]
    foreach pattern $select_cells {
      if {[string match $pattern [owner_name $inst]]} {
        set select_area [expr {$select_area - $area}]
        break
      }
    }
  }
}

set label_row    [expr {2 * $label_w + 2 * $macro_spacing + $parent_w}]
set label_gap    [channel [cell_area [matching_insts $label_cells]] $label_row]
set sums_gap     [channel [cell_area [matching_insts $sums_cells]] $sums_w]
set select_gap   $egress_gap
set sums_pair    [expr {2 * $sums_h + $sums_gap}]
set finalizer_gap [expr {max($finalizer_gap_min,
  [cell_area [matching_insts $finalizer_cells]] * $cell_growth / ($channel_density * $sums_pair) + 2 * $macro_halo)}]
for {set pair 0} {$pair < $lanes / 2} {incr pair} {
  set lane_gap($pair) [channel [expr {$lane_area([expr {2 * $pair}]) + $lane_area([expr {2 * $pair + 1}])}] $bank_w]
}

puts [format "Cells: label %.0f, sums %.0f, finalizer %.0f, select %.0f um2" \
  [cell_area [matching_insts $label_cells]] [cell_area [matching_insts $sums_cells]] \
  [cell_area [matching_insts $finalizer_cells]] $select_area]

# ==================================================================
# Macro places, core coordinates
# ==================================================================
set places {}

# North-west: label buffer in facing rows, parent table beside the upper row
set upper_y [expr {$core_height - $label_h}]
set lower_y [expr {$upper_y - $label_gap - $label_h}]
lappend places [find_macro $label_master $label_a_even] 0.0 $upper_y R0
lappend places [find_macro $label_master $label_a_odd] [expr {$label_w + $macro_spacing}] $upper_y R0
lappend places [find_macro $parent_master $parent_pattern] [expr {2 * ($label_w + $macro_spacing)}] \
  [expr {$core_height - $parent_h}] R0

# East: flash banks in facing pairs around the mid-height gap. Height
# left over goes to the channels, so the stack meets the north and south
# edges and leaves no slivers of rows. The gap stays narrow: the banks
# close every layer below Metal5, so logic in it could reach the lanes
# only across a bank.
# The banks' pin edges stand just past a line of the global router's
# gcells, and their west ends just short of one. Pins that straddled a
# line, and slivers of gcells beside the banks, left the channel mouths
# short of tracks.
proc grid_up {value} {
  set steps [expr {ceil(($value - $::gcell_offset) / $::gcell_size - 1e-6)}]
  return [expr {$steps * $::gcell_size + $::gcell_offset}]
}

proc grid_down {value} {
  set steps [expr {floor(($value + $::gcell_offset) / $::gcell_size + 1e-6)}]
  return [expr {$steps * $::gcell_size - $::gcell_offset}]
}

set bank_x  [expr {[grid_down [expr {$core_left + $core_width - $bank_w}]] - $core_left}]

# Where a pair stands apart, its upper bank's west end comes within
# 50 um of the lower label row. With the two overlapping in height
# (7.9 um in run 17), every wire between the label channel and the
# south passed that gap, which overflowed by 24 tracks. The row's pin
# edge stays a gcell below the bank's, just past a gcell line.
set label_edge [expr {$core_bottom + $lower_y + $label_h}]
if {$apart_pairs > 0} {
  set roof $core_height
  if {$bank_x - $apart_gap - $bank_w < 2 * ($label_w + $macro_spacing) + $parent_w + $macro_halo} {
    set roof [expr {$core_height - $parent_h - $parent_clearance}]
  }
  set apart_edge [grid_down [expr {$core_bottom + $roof - $bank_h}]]
  set steps [expr {floor(($apart_edge - $gcell_size - $gcell_offset) / $gcell_size + 1e-6)}]
  set label_edge [expr {min($label_edge, $steps * $gcell_size + $gcell_offset)}]
}
set lower_y [expr {$label_edge - $label_h - $core_bottom}]
set label_gap [expr {$upper_y - $lower_y - $label_h}]
lappend places [find_macro $label_master $label_b_even] 0.0 $lower_y MX
lappend places [find_macro $label_master $label_b_odd] [expr {$label_w + $macro_spacing}] $lower_y MX

set pairs   [expr {$lanes / 2 - $apart_pairs}]
set stack   [expr {2 * $pairs * $bank_h + $select_gap + ($pairs - 2) * $macro_spacing}]
for {set pair 0} {$pair < $pairs} {incr pair} {
  set stack [expr {$stack + $lane_gap($pair)}]
}
if {$stack > $core_height} {
  error [format "flash banks need %.1f um, core is %.1f um high" $stack $core_height]
}
# The middle channels carry the most wires to the matcher, which stands
# west of the middle of the stack, so they take a double share.
set shares 0
for {set pair 0} {$pair < $pairs} {incr pair} {
  set share($pair) [expr {abs($pair - ($pairs - 1) / 2.0) < 1.0 ? 2 : 1}]
  incr shares $share($pair)
}
for {set pair 0} {$pair < $pairs} {incr pair} {
  set lane_gap($pair) [expr {$lane_gap($pair) + ($core_height - $stack) * $share($pair) / $shares}]
}

set y 0.0
for {set pair 0} {$pair < $pairs} {incr pair} {
  if {$pair == $pairs / 2} {
    set select_low  [expr {$y - $macro_spacing}]
    set select_high [expr {$select_low + $select_gap}]
    set y $select_high
  }
  set pin_edge [grid_up [expr {$core_bottom + $y + $bank_h}]]
  lappend places $bank([expr {2 * $pair}]) $bank_x [expr {$pin_edge - $bank_h - $core_bottom}] MX
  set y [expr {$y + $bank_h + $lane_gap($pair)}]
  set pin_edge [grid_down [expr {$core_bottom + $y}]]
  lappend places $bank([expr {2 * $pair + 1}]) $bank_x [expr {$pin_edge - $core_bottom}] R0
  set y [expr {$y + $bank_h + $macro_spacing}]
}

# Centre: sums as a facing pair, finalizer between them and the banks
set sums_x [expr {$bank_x - $finalizer_gap - $sums_w}]
set sums_y [expr {$core_height / 2.0 - $sums_gap / 2.0 - $sums_h}]
set sums_top_limit [expr {$lower_y - $label_sums_gap}]
if {$sums_x + $sums_w > 0 && $sums_x < 2 * $label_w + $macro_spacing && $sums_y + $sums_pair > $sums_top_limit} {
  set sums_y [expr {$sums_top_limit - $sums_pair}]
}

# North of the sums: the last pairs, when they stand apart from the
# column, face each other across a channel of their own, west of the
# column by apart_gap so that the column's channels keep their mouths.
# Where they pass under the parent table, its pin edge keeps
# parent_clearance, and the sums move down to make room.
set apart_x [expr {$bank_x - $apart_gap - $bank_w}]
set parent_x [expr {2 * ($label_w + $macro_spacing)}]
set apart_roof $core_height
if {$apart_x < $parent_x + $parent_w + $macro_halo} {
  set apart_roof [expr {$core_height - $parent_h - $parent_clearance}]
}
if {$apart_pairs > 0} {
  set apart_need 0.0
  for {set pair [expr {$lanes / 2 - $apart_pairs}]} {$pair < $lanes / 2} {incr pair} {
    set apart_need [expr {$apart_need + 2 * $bank_h + $lane_gap($pair) + $macro_spacing}]
  }
  set sums_y [expr {min($sums_y, $apart_roof - $apart_need - $sums_pair)}]
}
if {$sums_x < 0 || $sums_y < 0} {
  error [format "sums pair at %.1f %.1f um lies outside the core" $sums_x $sums_y]
}
lappend places [find_macro $sums_master $sums_low] $sums_x $sums_y MX
lappend places [find_macro $sums_master $sums_high] $sums_x [expr {$sums_y + $sums_h + $sums_gap}] R0

set apart_floor [expr {$sums_y + $sums_pair + $macro_spacing}]
for {set pair [expr {$lanes / 2 - $apart_pairs}]} {$pair < $lanes / 2} {incr pair} {
  set pin_edge [grid_up [expr {$core_bottom + $apart_floor + $bank_h}]]
  lappend places $bank([expr {2 * $pair}]) $apart_x [expr {$pin_edge - $bank_h - $core_bottom}] MX
  set apart_low [expr {$pin_edge - $core_bottom}]
  set pin_edge [grid_down [expr {$core_bottom + $apart_roof - $bank_h}]]
  lappend places $bank([expr {2 * $pair + 1}]) $apart_x [expr {$pin_edge - $core_bottom}] R0
  set lane_gap($pair) [expr {$pin_edge - $core_bottom - $apart_low}]
  if {$apart_x < 0 || $lane_gap($pair) < [channel 0.0 $bank_w]} {
    error [format "lanes %d and %d apart: %.1f um channel at x %.1f um" [expr {2 * $pair}] \
      [expr {2 * $pair + 1}] $lane_gap($pair) $apart_x]
  }
  set apart_floor [expr {$apart_roof}]
}

foreach {inst x y orient} $places {
  place_macro -macro_name [$inst getName] -orientation $orient -exact \
    -location [list [expr {round(100 * ($core_left + $x)) / 100.0}] [expr {round(100 * ($core_bottom + $y)) / 100.0}]]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro %-6s %8.2f %8.2f  %s" $orient \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getName]]
}
puts [format "Channels: label %.1f, sums %.1f, finalizer %.1f, select %.1f um" \
  $label_gap $sums_gap $finalizer_gap $select_gap]
for {set pair 0} {$pair < $lanes / 2} {incr pair} {
  puts [format "Channels: lanes %d and %d, %.1f um for %.0f um2" [expr {2 * $pair}] [expr {2 * $pair + 1}] \
    $lane_gap($pair) [expr {$lane_area([expr {2 * $pair}]) + $lane_area([expr {2 * $pair + 1}])}]]
}

# ==================================================================
# Halos and rows
# ==================================================================
# Rows stop macro_pin_halo short of an early macro's pin edge, where its
# read flops stand; every other edge keeps macro_halo by the blockage. A
# narrower halo on every edge let the placer fill the 24 um between two
# banks' backs, which overflowed by 198 tracks at global route.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_pin_halo
foreach {inst x y orient} $places {
  set box [$inst getBBox]
  set pin_halo [expr {[lsearch -exact $early_macros [[$inst getMaster] getName]] >= 0 ? $macro_pin_halo : $macro_halo}]
  set south_halo [expr {$orient eq "R0" ? $pin_halo : $macro_halo}]
  set north_halo [expr {$orient eq "R0" ? $macro_halo : $pin_halo}]
  create_blockage -inst [$inst getName] -region [list \
    [expr {max([ord::dbu_to_microns [$box xMin]] - $macro_halo, $core_left)}] \
    [expr {max([ord::dbu_to_microns [$box yMin]] - $south_halo, $core_bottom)}] \
    [expr {min([ord::dbu_to_microns [$box xMax]] + $macro_halo, $core_left + $core_width)}] \
    [expr {min([ord::dbu_to_microns [$box yMax]] + $north_halo, $core_bottom + $core_height)}]]
}

# The egress corridor between the middle banks holds only the buffers
# that repairs put on the output wires.
create_blockage -soft -region [list [expr {$core_left + $bank_x}] [expr {$core_bottom + $select_low}] \
  [expr {$core_left + $core_width}] [expr {$core_bottom + $select_high}]]

# Cells that the placer puts behind a bank, away from its pins, reached
# it through the margin east of the banks, which overflowed. That margin
# is closed to the vertical layers beside each bank, so such wires go
# round the west ends, where there is room; beside the channels and the
# corridor it stays open for the ways into pins.
set die_right [ord::dbu_to_microns [[$block getDieArea] xMax]]
foreach lane [lsort -integer $banks] {
  set box [$bank($lane) getBBox]
  if {[ord::dbu_to_microns [$box xMax]] < $core_left + $core_width - $macro_spacing} {
    continue
  }
  foreach layer {Metal2 Metal4} {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] [$box xMax] [$box yMin] \
      [ord::microns_to_dbu $die_right] [$box yMax]
  }
}

# ==================================================================
# Pins
# ==================================================================
source [file join [file dirname [info script]] pins.tcl]

save_stage floorplan
