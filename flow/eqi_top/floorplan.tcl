# ============================================================================
# floorplan.tcl
# Top outline, partition rows, strips, pins, taps, scan flops and spares
# ============================================================================

source [file join [file dirname [info script]] .. load.tcl]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {units} { global dbu; expr {$units / double($dbu)} }

# ============================================================================
# Partitions
# ============================================================================
# Column c (west to east) holds port c in the south row (R0) and port 7 - c
# in the north row (MY), so the ring runs east along the south row and west
# along the north row.

set ports {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "eqi_port"} continue
  if {![regexp {port\D{0,3}(\d+)} [$inst getName] -> index]} {
    error "floorplan: partition [$inst getName] has no port number"
  }
  dict set ports $index $inst
}
if {[dict size $ports] != 8} { error "floorplan: expected eight partitions, found [dict size $ports]" }

set partition [[ord::get_db] findMaster eqi_port]
set port_w [um [$partition getWidth]]
set port_h [um [$partition getHeight]]

# The partition's M6 supply pins repeat every 5.4 um; the row channel puts
# the north row's pins on the same pitch, and on the M4 track pitch.
set pin_ys {}
foreach mpin [[$partition findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[[$box getTechLayer] getName] eq "M6"} { lappend pin_ys [expr {([$box yMin] + [$box yMax]) / 2}] }
  }
}
set pin_ys [lsort -integer -unique $pin_ys]
set supply_pitch [um [tcl::mathfunc::min {*}[lmap a [lrange $pin_ys 0 end-1] b [lrange $pin_ys 1 end] { expr {$b - $a} }]]]

# Column channels keep every partition's pins on the M5 tracks and its
# origin on the site grid (0.432 um is the least common step of both).
set column_step 0.432
set channel_x [expr {ceil(($port_w + 10.0) / $column_step) * $column_step - $port_w}]

set track_pitch 0.048
set channel_y   {}
for {set step 0} {$step <= 2000} {incr step} {
  set candidate [expr {10.0 + $step * 0.001}]
  if {abs(fmod($port_h + $candidate + 1e-6, $track_pitch)) > 2e-6} continue
  set off [expr {fmod($port_h + $candidate, $supply_pitch)}]
  set off [expr {min($off, $supply_pitch - $off)}]
  if {$channel_y eq "" || $off < $best_off - 1e-6} { set channel_y $candidate; set best_off $off }
}
if {$best_off > 0.3} {
  error "floorplan: no row channel of 10 to 12 um keeps the north row's supply pins under the M8 straps"
}

# ============================================================================
# Die
# ============================================================================
# A 2:1 die: a 20 um west strip for the management logic, a 10 um margin on
# the east for the scan pins, and south and north strips for the port
# registers that together take 20 + 2 (w - h) um, 10 um each at the least.
# Below that the west strip grows instead.

set west_strip 20.0
set east_strip 10.0
set width [expr {$west_strip + 4 * $port_w + 3 * $channel_x + $east_strip}]
set strips [expr {$width / 2 - 2 * $port_h - $channel_y}]
if {$strips >= 20.0} {
  set south_strip [expr {$strips / 2}]
  set north_strip [expr {$strips / 2}]
} else {
  set south_strip 10.0
  set north_strip 10.0
  set west_strip [expr {2 * ($south_strip + $north_strip + 2 * $port_h + $channel_y) - 4 * $port_w - 3 * $channel_x - $east_strip}]
}
set west_strip  [expr {ceil($west_strip / $column_step) * $column_step}]
set south_strip [expr {ceil($south_strip / $track_pitch) * $track_pitch}]
set die_h [expr {ceil(($south_strip + 2 * $port_h + $channel_y + $north_strip) / 0.54) * 0.54}]
set north_strip [expr {$die_h - $south_strip - 2 * $port_h - $channel_y}]
set die_w [expr {2 * $die_h}]
set east_strip [expr {$die_w - $west_strip - 4 * $port_w - 3 * $channel_x}]
if {$east_strip < 9.0} { error "floorplan: east strip of $east_strip um is too narrow for the scan pins" }

set margin 1.08
initialize_floorplan -site $tech(site) -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $margin $margin [expr {$die_w - $margin}] [expr {$die_h - $margin}]]
source $tech(tracks)

puts [format "die %.3f x %.3f um; strips west %.3f east %.3f south %.3f north %.3f; channels %.3f and %.3f um" \
  $die_w $die_h $west_strip $east_strip $south_strip $north_strip $channel_x $channel_y]

set south_y $south_strip
set north_y [expr {$south_strip + $port_h + $channel_y}]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$west_strip + $column * ($port_w + $channel_x)}]
  place_macro -macro_name [[dict get $ports $column] getName] -location [list $x $south_y] -orientation R0 -exact
  place_macro -macro_name [[dict get $ports [expr {7 - $column}]] getName] -location [list $x $north_y] -orientation MY -exact
}
dict for {index inst} $ports { $inst setPlacementStatus FIRM }

# The channels carry the wires between partitions and strips. Left open, the
# placer filled them with the port control registers and their scan chains
# until global routing overflowed there, so they are closed to placement
# (soft, so that repair buffers may still stand in them).
proc channel_blockage {x0 y0 x1 y1} {
  global block dbu
  set blockage [odb::dbBlockage_create $block {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]]
  $blockage setSoft
}
set rows_x1 [expr {$west_strip + 4 * $port_w + 3 * $channel_x}]
for {set column 0} {$column < 3} {incr column} {
  set x [expr {$west_strip + ($column + 1) * $port_w + $column * $channel_x}]
  channel_blockage $x $south_y [expr {$x + $channel_x}] [expr {$north_y + $port_h}]
}
channel_blockage $west_strip [expr {$south_y + $port_h}] $rows_x1 $north_y

# ============================================================================
# Rows and taps
# ============================================================================

tapcell -tapcell_master $tech(tap_cell) -endcap_master $tech(tap_cell) -distance 25 \
  -halo_width_x 1.08 -halo_width_y 1.08

# ============================================================================
# Pins
# ============================================================================
# Each port of the pipe sits beside the partition pin of the same bit, on the
# south edge for descriptors and dequeue events in, on the north edge for
# descriptors and hold masks out, so that the ports of the far row cross
# the near one straight on M7. Pins that want one track move to the next
# free one.

proc partition_pin_x {port pin} {
  global ports
  set inst [dict get $ports $port]
  set box [[$inst findITerm $pin] getBBox]
  um [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc place_by_x {wanted edge layer} {
  global die_h
  set pitch [expr {2 * 0.048}]
  set taken -1e9
  foreach item [lsort -real -index 1 $wanted] {
    lassign $item name x
    set x [expr {max($x, $taken + $pitch)}]
    set y [expr {$edge eq "south" ? 0 : $die_h}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set taken $x
  }
}

# Each bus carries eight equal slices, one a port.
set widths {}
foreach bus {desc_in_data deq_in_data desc_out_data hold_mask} {
  lappend widths $bus [expr {[llength [get_ports "$bus\[*\]"]] / 8}]
}
set south {}
set north {}
for {set port 0} {$port < 8} {incr port} {
  lappend south [list "desc_in_valid\[$port\]" [partition_pin_x $port desc_in_valid]]
  lappend south [list "deq_in_valid\[$port\]"  [partition_pin_x $port deq_in_valid]]
  lappend north [list "desc_out_valid\[$port\]" [partition_pin_x $port desc_out_valid]]
  foreach {bus width} $widths {
    for {set bit 0} {$bit < $width} {incr bit} {
      set item [list "$bus\[[expr {$port * $width + $bit}]\]" [partition_pin_x $port "$bus\[$bit\]"]]
      if {$bus in {desc_in_data deq_in_data}} { lappend south $item } else { lappend north $item }
    }
  }
}
place_by_x $south south M5
place_by_x $north north M5

# Management stream and resets on the west edge, inputs below the row
# channel and outputs above it, with the clocks and resets between.
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
  }
  return $names
}

proc place_along {names edge layer from to} {
  global die_w die_h
  set step [expr {($to - $from) / double(max([llength $names], 1))}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set location [expr {$edge eq "west" ? [list 0 $along] : [list $die_w $along]}]
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

set middle [expr {$north_y - $channel_y / 2}]
place_along [ports_of {mgmt_in_valid mgmt_in_data* mgmt_out_ready}] west M4 [expr {$middle - 90}] [expr {$middle - 8}]
place_along [ports_of {core_rst_n core_clk mgmt_clk mgmt_rst_n}]   west M4 [expr {$middle - 4}] [expr {$middle + 4}]
place_along [ports_of {mgmt_in_ready mgmt_out_valid mgmt_out_data*}] west M4 [expr {$middle + 8}] [expr {$middle + 90}]

# Scan on the east edge: the chains of the south row's partitions below the
# row channel, those of the north row above it, the top's own chains and
# scan_en between.
set scan_south {}
set scan_north {}
for {set port 0} {$port < 8} {incr port} {
  for {set chain [expr {8 * $port}]} {$chain < 8 * $port + 8} {incr chain} {
    set pair [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
    if {$port < 4} { lappend scan_south {*}$pair } else { lappend scan_north {*}$pair }
  }
}
set scan_top {scan_en}
for {set chain 64} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  lappend scan_top "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_along $scan_south east M4 [expr {$south_y + 2}] [expr {$north_y - $channel_y - 2}]
place_along $scan_top   east M4 [expr {$north_y - $channel_y + 0.5}] [expr {$north_y - 0.5}]
place_along $scan_north east M4 [expr {$north_y + 2}] [expr {$north_y + $port_h - 2}]

# ============================================================================
# Scan flops
# ============================================================================

source [file join [file dirname [info script]] .. scan_swap.tcl]

# ============================================================================
# Spare cells
# ============================================================================

source [file join [file dirname [info script]] .. spares.tcl]

# ============================================================================
# Strips
# ============================================================================
# With the partitions fixed and the channels closed, the strips are the only
# rows left, so the port registers find their own column's stretch by their
# pins. Regions are not used: global placement kept every cell outside a
# region's members out of it, which drove the logic between the registers
# into the east margin.

write_db  $output.odb
write_def $output.def
