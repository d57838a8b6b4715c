# ============================================================================
# floorplan.tcl
# Partition outline, macros, pins, taps, scan flops and spares
# ============================================================================

source [file join [file dirname [info script]] .. load.tcl]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Outline
# ============================================================================
# A rectangle at 53% starting utilization of cells and macros. Its height is
# a multiple of 5.4 um, so that the supply pins of both rows of partitions
# lie under the top's M8 straps (see the top's power grid).

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $tech(site)]
  if {$site ne "NULL"} break
}
set site_w     [expr {[$site getWidth] / double($dbu)}]
set row_h      [expr {[$site getHeight] / double($dbu)}]
set utilization 0.53
set height_step 5.4

# The width is 0.216 um over a multiple of 0.432 um: a whole number of sites
# that puts the M5 pins of a mirrored copy on the top's M5 tracks too.
set width_step   0.432
set width_offset 0.216
set margin_x   [expr {20 * $site_w}]
set margin_y   [expr {4 * $row_h}]

# Flops count at the size of the scan twin that replaces them below.
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_[LR])$} [$master getName] -> drive flavour]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_$flavour]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

if {[info exists ::env(FLOW_OUTLINE)] && $::env(FLOW_OUTLINE) ne ""} {
  lassign $::env(FLOW_OUTLINE) die_w die_h
} else {
  set side  [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
  set die_w [expr {(ceil(($side + 2 * $margin_x - $width_offset) / $width_step)) * $width_step + $width_offset}]
  set die_h [expr {ceil(($side + 2 * $margin_y) / $height_step) * $height_step}]
}
set die_w [format %.3f $die_w]
set die_h [format %.3f $die_h]
if {abs(fmod($die_w - $width_offset + 1e-6, $width_step)) > 2e-6 || abs(fmod($die_h + 1e-6, $height_step)) > 2e-6} {
  error "floorplan: outline $die_w x $die_h is off the width and height steps"
}
set core [list $margin_x $margin_y [expr {$die_w - $margin_x}] [expr {$die_h - $margin_y}]]
lassign $core core_x0 core_y0 core_x1 core_y1

initialize_floorplan -site $tech(site) -die_area [list 0 0 $die_w $die_h] -core_area $core
source $tech(tracks)

puts [format "outline %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $die_w $die_h $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]]

# ============================================================================
# Macros
# ============================================================================
# Ways 0 and 1 stand in a 2 x 2 block at the west edge, ways 2 and 3 at the
# east edge, bank 0 below bank 1. Every pin faces the centre: the kit's pins
# are on the macro's west side, so the west block is mirrored (MY). A pin
# channel between the two columns of each block takes the outer column's
# wires and its hold buffers. The map macro stands north of the centre with
# its pins on the centre line.

set channel 10.8
set halo    1.08
set band    8.0

set table {}
set map   {}
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {way\D{0,3}(\d+).*?bank\D{0,3}(\d+)} $name -> way bank]} {
    dict set table $way $bank $inst
  } elseif {[string match *u_map* $name]} {
    lappend map $inst
  } else {
    error "floorplan: macro $name is neither a table way and bank nor the map"
  }
}
if {[dict size $table] != 4 || [llength $map] != 1} {
  error "floorplan: expected four table ways and one map macro"
}

set master   [[lindex $macros 0] getMaster]
set macro_w  [expr {[$master getWidth] / double($dbu)}]
set macro_h  [expr {[$master getHeight] / double($dbu)}]

# Room for the blocks, their channels, the map column and both bands
if {$core_x1 - $core_x0 < 5 * $macro_w + 2 * $channel + 2 * $band ||
    $core_y1 - $core_y0 < 2 * $macro_h + 2 * ($band + $halo)} {
  error "floorplan: outline $die_w x $die_h is too small for the macro blocks"
}

# Macro origins sit on rows and put the M4 pins on M4 tracks.
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_offset [lindex $m4_tracks 0]
set m4_pitch  [expr {[lindex $m4_tracks 1] - $m4_offset}]
set pin_box   [lindex [[lindex [[$master findMTerm rdata_out\[0\]] getMPins] 0] getGeometry] 0]
set pin_y     [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
proc on_macro_grid {y} {
  global row_h dbu pin_y m4_offset m4_pitch
  set step  [expr {round($row_h * $dbu)}]
  set units [expr {int(ceil($y * $dbu / $step)) * $step}]
  while {($units + $pin_y - $m4_offset) % $m4_pitch != 0} { incr units $step }
  return [expr {$units / double($dbu)}]
}

set stack_y  [on_macro_grid [expr {($core_y0 + $core_y1) / 2 - $macro_h}]]
set x_west   [list $core_x0 [expr {$core_x0 + $macro_w + $channel}]]
set x_east   [list [expr {$core_x1 - 2 * $macro_w - $channel}] [expr {$core_x1 - $macro_w}]]
set columns  [list 0 [lindex $x_west 0] MY 1 [lindex $x_west 1] MY \
                   2 [lindex $x_east 0] R0 3 [lindex $x_east 1] R0]
foreach {way x orient} $columns {
  foreach bank {0 1} {
    set inst [dict get $table $way $bank]
    place_macro -macro_name [$inst getName] -location [list $x [expr {$stack_y + $bank * $macro_h}]] \
      -orientation $orient -exact
  }
}
set map_x [expr {round(($core_x0 + $core_x1) / 2 / $site_w) * $site_w}]
place_macro -macro_name [[lindex $map 0] getName] -location [list $map_x [expr {$stack_y + $macro_h}]] \
  -orientation R0 -exact
foreach inst $macros { $inst setPlacementStatus FIRM }

# ---------------------------------------------------------------- pin access
# M5 is blocked over each macro from its M4 obstruction to 13 nm short of
# the pins. A V4 there sits on the inner half of a pin and its M4 pad meets
# the macro's supply rails, which left about 200 router markers and V4 pairs
# 48 nm apart (V4.S.1-2-3) along the pins of way 1. The 13 nm keep M5
# spacing from a via whose pad ends at the pin's inner edge.
set m5      [[ord::get_db_tech] findLayer M5]
set pin_gap [expr {round(0.013 * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set pin [[$inst findITerm rdata_out\[0\]] getBBox]
  foreach obstruction [[$inst getMaster] getObstructions] {
    if {[[$obstruction getTechLayer] getName] eq "M4"} { set obstruction_x [$obstruction xMin] }
  }
  if {[$inst getOrient] eq "MY"} {
    odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $obstruction_x}] [$box yMin] \
      [expr {[$pin xMin] - $pin_gap}] [$box yMax]
  } else {
    odb::dbObstruction_create $block $m5 [expr {[$pin xMax] + $pin_gap}] [$box yMin] \
      [expr {[$box xMin] + $obstruction_x}] [$box yMax]
  }
}

# ============================================================================
# Rows and taps
# ============================================================================

tapcell -tapcell_master $tech(tap_cell) -endcap_master $tech(tap_cell) -distance 25 \
  -halo_width_x $halo -halo_width_y $halo

# ============================================================================
# Pins
# ============================================================================
# Descriptors and dequeue events enter on the south edge and leave on the
# north edge, spread over the middle of the edge in bit order from west to
# east. The ring enters on the west edge and leaves on the east edge in the
# north band; reset, epoch tick, scan and pulses sit in the south band.

proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
    lappend names {*}$found
  }
  return $names
}

proc place_along {names edge layer from to} {
  global die_w die_h
  set count [llength $names]
  set step  [expr {($to - $from) / double(max($count, 1))}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      south { set location [list $along 0] }
      north { set location [list $along $die_h] }
      west  { set location [list 0 $along] }
      east  { set location [list $die_w $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

set middle_x0 [expr {0.1 * $die_w}]
set middle_x1 [expr {0.9 * $die_w}]
set south_band [list [expr {$core_y0 + 1}] [expr {$stack_y - $halo - 1}]]
set north_band [list [expr {$stack_y + 2 * $macro_h + $halo + 1}] [expr {$core_y1 - 1}]]

place_along [ports_of {desc_in_valid desc_in_data* core_clk deq_in_valid deq_in_data*}] south M5 $middle_x0 $middle_x1
place_along [ports_of {desc_out_valid desc_out_data* hold_mask*}] north M5 $middle_x0 $middle_x1
place_along [ports_of {ring_in_valid ring_in_data*}]   west M4 {*}$north_band
place_along [ports_of {ring_out_valid ring_out_data*}] east M4 {*}$north_band
place_along [ports_of {core_rst_n epoch_tick scan_en scan_in*}]         west M4 {*}$south_band
place_along [ports_of {migrate_pulse reclaim_pulse scan_out*}]          east M4 {*}$south_band

# ============================================================================
# Scan flops
# ============================================================================
# The router has no scan insertion: each DFFHQN becomes the SDFH of the same
# drive and flavour, its scan enable on scan_en. Chains are stitched after
# global placement.

source [file join [file dirname [info script]] .. scan_swap.tcl]

# ============================================================================
# Spare cells
# ============================================================================

source [file join [file dirname [info script]] .. spares.tcl]

# ============================================================================
# Save
# ============================================================================

write_db  $output.odb
write_def $output.def
