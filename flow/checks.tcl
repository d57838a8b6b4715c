# ============================================================================
# checks.tcl
# Constraint, macro and supply checks of a placed stage
# ============================================================================
# Every check prints PASS or FAIL with its figures; the session exits 1 after
# the last one if any failed, so one log shows them all.

set checks_failed 0
set checks_passed 0
proc verdict {name ok detail} {
  global checks_failed checks_passed
  puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {$ok} { incr checks_passed } else { incr checks_failed }
}

proc first_lines {lines count} {
  set shown [lrange $lines 0 [expr {$count - 1}]]
  if {[llength $lines] > $count} { lappend shown "... [expr {[llength $lines] - $count}] more" }
  return [join [lmap line $shown { string cat "       " $line }] \n]
}

# ---------------------------------------------------------------- load
# The constraints are read inside load.tcl; its output is kept to look for
# commands whose objects matched nothing.
tee -variable load_text "source [file join [file dirname [info script]] load.tcl]"
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set block [ord::get_db_block]
set db_tech [ord::get_db_tech]
puts "checks: $level in $mode mode, [llength [$block getInsts]] instances"

# ============================================================================
# Constraints
# ============================================================================

# ---------------------------------------------------------------- objects not found
# STA only warns where a query finds nothing or a command is left with
# nothing to act on (STA-0366 for a port, STA-0471 for an empty exception,
# STA-9730 for an empty command, among others), and the constraint is lost.
set unmatched {}
foreach line [split $load_text \n] {
  if {[regexp {\[WARNING (STA-\d+)\] (.*(not found|does nothing|names nothing).*)} $line -> code message]} {
    lappend unmatched "$code $message"
  }
}
verdict sdc_objects [expr {[llength $unmatched] == 0}] \
  "[llength $unmatched] constraint lines match nothing in $::env(FLOW_SDC)"
if {[llength $unmatched]} { puts [first_lines $unmatched 20] }

# ---------------------------------------------------------------- unconstrained
foreach check {-unconstrained_endpoints -no_input_delay -no_output_delay -no_clock} {
  set clean [tee -variable setup_text "check_setup -verbose $check"]
  set found [lsearch -all -inline -regexp [split $setup_text \n] {^Warning: }]
  set name [string map {- ""} $check]
  verdict $name $clean [expr {$clean ? "none" : [join $found " "]}]
  if {!$clean} { puts [first_lines [lrange [split [string trim $setup_text] \n] 1 end] 10] }
}

# ============================================================================
# Macros
# ============================================================================
# Each macro lies wholly in the core, on the manufacturing grid, overlaps no
# other macro and is fixed (FIRM, LOCKED or FIXED; the DEF writes all three
# as FIXED).

set core [$block getCoreArea]
set grid [expr {[$db_tech hasManufacturingGrid] ? [$db_tech getManufacturingGrid] : 1}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# A signal pin's centre must lie on a track of its layer, across the
# layer's direction; the floorplan places every macro so.
proc pin_off_track {iterm} {
  global block
  set transform [[$iterm getInst] getTransform]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      set tracks [$block findTrackGrid $layer]
      if {$tracks eq "NULL"} { return "on [$layer getName], which has no tracks" }
      set box [odb::Rect]
      $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      $transform apply $box
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set grid_lines [$tracks getGridY]
      } else {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set grid_lines [$tracks getGridX]
      }
      if {[lsearch -exact -integer -sorted $grid_lines $centre] < 0} {
        return "at $centre on [$layer getName]"
      }
    }
  }
  return ""
}

set outside {}
set off_grid {}
set off_track {}
set macro_pins 0
set loose {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside "$name at ([$box xMin] [$box yMin]) ([$box xMax] [$box yMax])"
  }
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$value % $grid != 0} { lappend off_grid "$name at ([$box xMin] [$box yMin])"; break }
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    incr macro_pins
    set where [pin_off_track $iterm]
    if {$where ne ""} { lappend off_track "$name/[[$iterm getMTerm] getName] $where" }
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    lappend loose "$name is [$inst getPlacementStatus]"
  }
}

set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "[[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
    }
  }
}

verdict macros_present [expr {[llength $macros] > 0}] "[llength $macros] macros"
verdict macros_in_core [expr {[llength $outside] == 0}] \
  "[llength $outside] outside the core ([$core xMin] [$core yMin]) ([$core xMax] [$core yMax]) dbu"
if {[llength $outside]} { puts [first_lines $outside 10] }
verdict macros_on_grid [expr {[llength $off_grid] == 0}] "[llength $off_grid] off the $grid dbu grid"
if {[llength $off_grid]} { puts [first_lines $off_grid 10] }
verdict macro_pins_on_tracks [expr {[llength $off_track] == 0}] \
  "[llength $off_track] of $macro_pins pins off their tracks"
if {[llength $off_track]} { puts [first_lines $off_track 10] }
verdict macros_overlap [expr {[llength $overlaps] == 0}] "[llength $overlaps] overlapping pairs"
if {[llength $overlaps]} { puts [first_lines $overlaps 10] }
verdict macros_fixed [expr {[llength $loose] == 0}] "[llength $loose] not fixed"
if {[llength $loose]} { puts [first_lines $loose 10] }

# ============================================================================
# Supplies
# ============================================================================

# ---------------------------------------------------------------- supply pins
set supply_net(POWER)  VDD
set supply_net(GROUND) VSS
set open_pins {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    if {$net_name ne $supply_net($type)} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName] ($type) on $net_name"
    }
  }
}
verdict supply_pins [expr {$supply_pins > 0 && [llength $open_pins] == 0}] \
  "[llength $open_pins] of $supply_pins supply pins off VDD and VSS"
if {[llength $open_pins]} { puts [first_lines $open_pins 10] }

# ---------------------------------------------------------------- grid
# Placed cells are not yet on rows after global placement, so the grid is
# checked as at the floorplan: straps, vias, macro and port shapes.
foreach net {VDD VSS} {
  set grid_text ""
  set failed [catch {tee -variable grid_text "check_power_grid -net $net -floorplanning"} message]
  set faults [lsearch -all -inline -regexp [split $grid_text \n] {WARNING PSM|ERROR PSM}]
  verdict grid_$net [expr {!$failed}] [expr {$failed ? "$message, [llength $faults] faults" : "connected"}]
  if {$failed} { puts [first_lines $faults 10] }
}

# ============================================================================
# Result
# ============================================================================

puts "checks: $checks_passed passed, $checks_failed failed"
if {$checks_failed} { exit 1 }
