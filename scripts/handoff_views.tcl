# ============================================================================
# handoff_views.tcl
# Hand-off abstracts and timing views, read back
# ============================================================================

source $::env(TECH_TCL)
set views   [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set levels  [expr {[info exists ::env(HANDOFF_LEVELS)] ? $::env(HANDOFF_LEVELS) : "eqi_port eqi_top"}]
set corners [expr {[info exists ::env(HANDOFF_CORNERS)] ? $::env(HANDOFF_CORNERS) : "ss tt ff"}]

# Supply pin layer and clock pins of each level (Design Plan, sections 4.1
# and 5.3)
set supply_layer(eqi_port) M6
set supply_layer(eqi_top)  M9
set clocks(eqi_port)       {core_clk}
set clocks(eqi_top)        {core_clk mgmt_clk}

set passed 1
proc row {ok name detail} {
  puts [format "%-4s %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { set ::passed 0 }
  return $ok
}

proc finish {} {
  if {$::passed} {
    puts "PASS hand-off views"
    exit 0
  }
  puts "FAIL hand-off views"
  exit 1
}

# ---------------------------------------------------------------- inputs
set missing {}
foreach level $levels {
  if {![info exists supply_layer($level)]} { lappend missing "settings of level $level" }
  lappend files $views/$level/$level.lef
  foreach corner $corners { lappend files $views/$level/${level}_$corner.lib }
}
foreach file $files {
  if {![file exists $file]} { lappend missing $file }
}
if {[llength $missing]} {
  row 0 inputs "missing: [join $missing {, }]"
  finish
}

foreach lef $tech(lef) { read_lef $lef }
set db    [ord::get_db]
set dbu   [[$db getTech] getDbUnitsPerMicron]
proc um {units} { expr {$units / double($::dbu)} }

# ============================================================================
# Abstracts
# ============================================================================

foreach level $levels {
  read_lef $views/$level/$level.lef
  set master [$db findMaster $level]
  if {$master eq "NULL" || $master eq ""} {
    row 0 lef_$level "no macro $level in $views/$level/$level.lef"
    continue
  }
  set signals($level) {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
      set count 0
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL"} continue
          lappend layers [$layer getName]
          if {[$layer getName] eq $supply_layer($level)} { incr count }
        }
      }
      dict set supplies [$mterm getName] [list $type $count [lsort -unique $layers]]
    } else {
      lappend signals($level) [$mterm getName]
    }
  }
  row [expr {[$master getType] eq "BLOCK"}] lef_$level \
    [format "%s, %.3f x %.3f um, %d signal pins" [$master getType] \
       [um [$master getWidth]] [um [$master getHeight]] [llength $signals($level)]]

  # ---------------------------------------------------------------- supply pins
  foreach {net type} {VDD POWER VSS GROUND} {
    if {![dict exists $supplies $net]} {
      row 0 supply_${level}_$net "no supply pin $net"
      continue
    }
    lassign [dict get $supplies $net] found count layers
    row [expr {$found eq $type && $count > 0 && $layers eq [list $supply_layer($level)]}] supply_${level}_$net \
      "$found, $count shapes on $supply_layer($level), layers $layers"
  }

  # ---------------------------------------------------------------- chip tracks on M7
  # Only the top leaves tracks to the chip: every chip track must be free of
  # obstructions over the whole height, with the layer's spacing either side.
  if {$level ne "eqi_top"} continue
  set m7      [[$db getTech] findLayer M7]
  set pitch   [$m7 getPitchX]
  set width   [$m7 getWidth]
  set spacing [$m7 getSpacing]
  set group   [expr {round($tech(m7_group) * $dbu)}]
  set kept    [lmap offset $tech(m7_kept) { expr {round($offset * $dbu)} }]
  set chip_offsets {}
  for {set track 0} {$track < $group / $pitch} {incr track} {
    set offset [expr {([lindex $kept 0] + $track * $pitch) % $group}]
    if {$offset ni $kept} { lappend chip_offsets $offset }
  }

  set boxes {}
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M7"} { lappend boxes [list [$box xMin] [$box xMax]] }
  }
  set half [expr {$width / 2 + $spacing}]
  set tracks 0
  set blocked {}
  for {set base 0} {$base < [$master getWidth]} {incr base $group} {
    foreach offset $chip_offsets {
      set centre [expr {$base + $offset}]
      if {$centre + $width / 2 > [$master getWidth]} continue
      incr tracks
      foreach box $boxes {
        lassign $box x0 x1
        if {$x0 < $centre + $half && $x1 > $centre - $half} { lappend blocked [um $centre]; break }
      }
    }
  }
  set shown [lrange $blocked 0 4]
  row [expr {[llength $boxes] > 0 && $tracks > 0 && ![llength $blocked]}] chip_tracks_$level \
    [format "%d chip tracks on M7 (x = %.3f + %.3f k um), %d blocked%s, %d obstruction boxes" \
       $tracks [um [lindex $chip_offsets 0]] [um $group] [llength $blocked] \
       [expr {[llength $blocked] ? " (x = [join $shown {, }])" : ""}] [llength $boxes]]
}

# ============================================================================
# Timing views
# ============================================================================
# The clock-tree-path arcs are listed from the library as read. Their delays
# come from the file's own tables, at the first (smallest) slew.

proc clock_tree_delays {file pin} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} { return {} }
  set found {}
  foreach side {min max} {
    set at [string first "timing_type : ${side}_clock_tree_path;" $text $start]
    if {$at < 0 || [regexp -start $start -indices {\n    pin\(} $text next] && [lindex $next 0] < $at} continue
    if {[regexp -start $at {cell_rise\([^)]*\) \{\s*values\("([-0-9.]+)} $text -> value]} {
      dict set found $side $value
    }
  }
  return $found
}

set table {}
foreach level $levels {
  if {![info exists signals($level)]} continue
  foreach corner $corners {
    set file $views/$level/${level}_$corner.lib
    if {[catch {read_liberty $file} message]} {
      row 0 lib_${level}_$corner "read_liberty failed: $message"
      continue
    }
    if {[catch {get_lib_cells ${level}_$corner/$level} cell] || $cell eq ""} {
      row 0 lib_${level}_$corner "no cell $level in library ${level}_$corner"
      continue
    }
    set pins {}
    foreach pin [get_lib_pins ${level}_$corner/$level/*] {
      set direction [get_property $pin direction]
      if {$direction in {input output inout}} { lappend pins [get_name $pin] }
    }
    set only_lef [lmap name $signals($level) { expr {$name in $pins ? [continue] : $name} }]
    set only_lib [lmap name $pins { expr {$name in $signals($level) ? [continue] : $name} }]
    row [expr {![llength $only_lef] && ![llength $only_lib]}] lib_${level}_$corner \
      "[llength $pins] pins, [llength $only_lef] only in the abstract, [llength $only_lib] only in the timing view"

    tee -variable listing [list report_lib_cell ${level}_$corner/$level]
    foreach clock $clocks($level) {
      set arcs {}
      foreach side {min max} {
        if {[regexp "\n $clock -> $clock\n  $side clock tree path\n" $listing]} { lappend arcs $side }
      }
      set delays [clock_tree_delays $file $clock]
      set ok [expr {$arcs eq {min max} && [dict size $delays] == 2
                    && [dict get $delays min] > 0 && [dict get $delays min] <= [dict get $delays max]}]
      set values [lmap side {min max} { expr {[dict exists $delays $side] ? [dict get $delays $side] : "none"} }]
      row $ok clock_tree_${level}_${corner}_$clock "arcs [join $arcs {, }], insertion [join $values { to }] ps"
      lappend table [list $level $corner $clock {*}$values]
    }
  }
}

# ---------------------------------------------------------------- table
puts ""
puts [format "%-10s %-6s %-10s %10s %10s" Level Corner Clock "Min (ps)" "Max (ps)"]
foreach entry $table { puts [format "%-10s %-6s %-10s %10s %10s" {*}$entry] }
puts ""
finish
