# ============================================================================
# eco_connect.tcl
# Maps the patch onto spare cells of the routed partition
# ============================================================================
# Every cell stays where it is. The patch's gates take spare cells of their
# kind, found by query and chosen by their distance to the pins that they
# join; only tie and open connections of the spares change. The touched
# nets lose their wires and are routed again by the next step.

source [file join [file dirname [info script]] .. flow load.tcl]
source $::env(ECO_PATCH)
# A larger hold margin, for the check that the hold loop takes buffers
if {[info exists ::env(ECO_HOLD_MARGIN)]} { set settings(eco_hold_margin) $::env(ECO_HOLD_MARGIN) }
set reports [file join [file dirname $output] reports]
file mkdir $reports
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tie_master [lindex $tech(tie_low) 0]

# ============================================================================
# Spare cells
# ============================================================================
# A spare is a cell whose outputs are open and whose inputs all sit on a
# net driven by a tie cell. Its island is that tie cell.

proc tie_driver {net} {
  global tie_master
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $tie_master} { return [[$iterm getInst] getName] }
  }
  return ""
}

proc spare_island {inst} {
  set island ""
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {[$iterm getNet] ne "NULL"} { return "" }
      continue
    }
    set tie [tie_driver [$iterm getNet]]
    if {$tie eq ""} { return "" }
    set island $tie
  }
  return $island
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# An island whose tie net has wires on a held layer is passed over, since
# the tie net is routed again once a spare leaves it.
set held_nets {}
if {[info exists ::env(ECO_HELD_NETS)]} { set held_nets [split [string trim [read [open $::env(ECO_HELD_NETS)]]] \n] }

set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^(INV|BUF|NAND2|NOR2)x} [[$inst getMaster] getName] -> kind]} continue
  set island [spare_island $inst]
  if {$island eq ""} continue
  if {[[[[$block findInst $island] findITerm [lindex $tech(tie_low) 1]] getNet] getName] in $held_nets} continue
  if {[info exists ::env(ECO_PASSED_ISLANDS)] && $island in $::env(ECO_PASSED_ISLANDS)} continue
  lappend spares [list $inst $kind $island]
}
puts "eco: [llength $spares] spare gates found"

# ============================================================================
# Anchors
# ============================================================================
# The places that a net of the patch joins: its driver and loads in the
# routed design, the pins that move onto it, and the spares already taken.

proc net_anchors {name} {
  global block eco_moves taken_place
  set places {}
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] { lappend places [inst_centre [$iterm getInst]] }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  foreach move $eco_moves {
    lassign $move inst pin from to
    if {$to eq $name} { lappend places [inst_centre [$block findInst $inst]] }
  }
  if {[info exists taken_place($name)]} { lappend places {*}$taken_place($name) }
  return $places
}

# The unused spare of a kind with the least summed distance to the anchors
proc nearest_spare {kind anchors} {
  global spares used
  set best Inf
  set choice ""
  foreach spare $spares {
    lassign $spare inst spare_kind island
    if {$spare_kind ne $kind || [info exists used([$inst getName])]} continue
    lassign [inst_centre $inst] x y
    set distance 0
    foreach place $anchors {
      lassign $place px py
      set distance [expr {$distance + abs($x - $px) + abs($y - $py)}]
    }
    if {$distance < $best} { set best $distance; set choice $spare }
  }
  if {$choice eq ""} { error "eco: no spare $kind left" }
  return $choice
}

# ============================================================================
# Connections
# ============================================================================

set touched {}
set used_report {}

# Takes a spare for a gate of kind with the given pin-to-net list, frees its
# inputs from the tie net, and connects it.
proc take_spare {role kind connections {chosen ""}} {
  global block dbu used touched used_report taken_place role_inst
  set anchors {}
  foreach {pin name} $connections { lappend anchors {*}[net_anchors $name] }
  if {$chosen eq ""} {
    lassign [nearest_spare $kind $anchors] inst spare_kind island
  } else {
    set inst $chosen
    set island [spare_island $inst]
  }
  set used([$inst getName]) $role
  set role_inst($role) $inst
  lassign [inst_centre $inst] x y
  set farthest 0
  foreach place $anchors {
    lassign $place px py
    set farthest [expr {max($farthest, abs($x - $px) + abs($y - $py))}]
  }
  # Spares and their tie nets are kept from repair by dont_touch, which is
  # lifted only while the pins change.
  $inst setDoNotTouch 0
  foreach {pin name} $connections {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      lappend touched [$old getName]
      set held [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $held
    }
    $iterm connect $net
    lappend touched $name
    lappend taken_place($name) [list $x $y]
  }
  $inst setDoNotTouch 1
  lappend used_report [format "%-16s %-22s %-14s %-12s %8.2f %8.2f %8.2f" $role [$inst getName] \
    [[$inst getMaster] getName] $island [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$farthest / double($dbu)}]]
  return $inst
}

# ---------------------------------------------------------------- moved loads
foreach move $eco_moves {
  lassign $move inst pin from to
  set net [$block findNet $to]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $to] }
  set iterm [[$block findInst $inst] findITerm $pin]
  $iterm disconnect
  $iterm connect $net
  lappend touched $from $to
}

# ---------------------------------------------------------------- patch gates
foreach gate $eco_gates {
  lassign $gate role kind connections
  take_spare $role $kind $connections
}

# ---------------------------------------------------------------- port buffer
# Every input port of the layout meets its logic through a buffer, so a new
# signal that comes from a port takes a spare buffer placed nearest the pin.
set port [$block findBTerm $eco_signal]
if {$port ne "NULL"} {
  set box [$port getBBox]
  set pin_place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set buffered "eco_net_port_buffer"
  lassign [nearest_spare BUF [list $pin_place]] buffer_inst
  set readers {}
  foreach iterm [[$block findNet $eco_signal] getITerms] { lappend readers $iterm }
  set taken_place($eco_signal) [list $pin_place]
  set port_buffer [take_spare port_buffer BUF [list A $eco_signal Y $buffered] $buffer_inst]
  foreach iterm $readers {
    set reader [$iterm getInst]
    set held [$reader isDoNotTouch]
    $reader setDoNotTouch 0
    $iterm disconnect
    $iterm connect [$block findNet $buffered]
    $reader setDoNotTouch $held
  }
  foreach gate $eco_gates {
    lassign $gate role kind connections
    set connections [string map [list $eco_signal $buffered] $connections]
    lappend buffered_gates [list $role $kind $connections]
  }
  set eco_gates $buffered_gates
  set eco_signal $buffered
}

# ============================================================================
# Hold on the new signal
# ============================================================================
# The new signal comes straight from a port or register, so its path into
# the patch can be short. Spare buffers are put in front of the gate that
# reads it, nearest that gate, until the estimated hold slack at SS and FF
# keeps the routed repair's margin.

load_parasitics placement
set patch_pins {}
foreach gate $eco_gates {
  lappend patch_pins [get_pins "[$role_inst([lindex $gate 0]) getName]/Y"]
}

proc new_path_hold {} {
  global patch_pins
  set worst Inf
  foreach pin $patch_pins {
    set path [find_timing_paths -path_delay min -through $pin -group_path_count 1]
    if {$path ne ""} { set worst [expr {min($worst, [get_property $path slack])}] }
  }
  return $worst
}

set hold [new_path_hold]
puts [format "eco: new paths, estimated hold slack %.1f ps before hold buffers" $hold]
set buffers 0
while {$hold < $settings(eco_hold_margin)} {
  if {$buffers >= 4} { error "eco: hold slack $hold ps after $buffers spare buffers" }
  foreach gate $eco_gates {
    lassign $gate role kind connections
    foreach {pin name} $connections { if {$name eq $eco_signal} { set reader $role_inst($role); set reader_pin $pin } }
  }
  if {[info exists reader_buffer]} { set reader $reader_buffer; set reader_pin A }
  set delayed "eco_net_hold_$buffers"
  set buffer [take_spare hold_$buffers BUF [list A $eco_signal Y $delayed]]
  set iterm [$reader findITerm $reader_pin]
  $reader setDoNotTouch 0
  $iterm disconnect
  $iterm connect [$block findNet $delayed]
  $reader setDoNotTouch 1
  lappend touched $delayed
  set reader_buffer $buffer
  incr buffers
  load_parasitics placement
  set hold [new_path_hold]
  puts [format "eco: %d spare buffers on the new signal, estimated hold slack %.1f ps" $buffers $hold]
}

# ============================================================================
# Unrouted nets and results
# ============================================================================

set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

set file [open $reports/eco_nets.txt w]
puts $file [join $touched \n]
close $file
set file [open $reports/eco_spares.txt w]
puts $file [format "%-16s %-22s %-14s %-12s %8s %8s %8s" role spare cell island x_um y_um reach_um]
puts $file [join $used_report \n]
close $file
puts [read [open $reports/eco_spares.txt]]
puts "eco: [array size used] spare cells used, [llength $touched] nets to route"

write_db  $output.odb
write_def $output.def
