# ============================================================================
# top_views.tcl
# Abstract and timing view of the routed top
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
set views $::env(FLOW_VIEWS)
file mkdir $views

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

load_parasitics extract

# ---------------------------------------------------------------- timing view
# One corner a session, as for the partition: with several loaded, every view
# would take the slow corner's clock-to-output.
write_timing_model -library_name ${level}_$corners -cell_name $level $views/${level}_$corners.lib

# ============================================================================
# Chip tracks on M7
# ============================================================================
# The top keeps tech(m7_kept) of every tech(m7_group) of M7, and the chip
# routes on the rest. A chip wire on its track needs the layer's width and
# spacing clear on both sides, so that window of each group stays out of the
# obstruction.

set m7       [[ord::get_db_tech] findLayer M7]
set pitch    [$m7 getPitchX]
set width    [$m7 getWidth]
set spacing  [$m7 getSpacing]
set group    [expr {round($tech(m7_group) * $dbu)}]
set kept     [lmap offset $tech(m7_kept) { expr {round($offset * $dbu)} }]

set chip_offsets {}
for {set track 0} {$track < $group / $pitch} {incr track} {
  set offset [expr {([lindex $kept 0] + $track * $pitch) % $group}]
  if {$offset ni $kept} { lappend chip_offsets $offset }
}

set die      [$block getDieArea]
set die_x0   [$die xMin]
set die_x1   [$die xMax]
set die_y1   [$die yMax]
set half     [expr {$width / 2 + $spacing}]

set windows {}
for {set base [expr {$die_x0 - $die_x0 % $group}]} {$base < $die_x1} {incr base $group} {
  foreach offset $chip_offsets {
    set centre [expr {$base + $offset}]
    if {$centre - $width / 2 < $die_x0 || $centre + $width / 2 > $die_x1} continue
    lappend windows [list [expr {$centre - $half}] [expr {$centre + $half}]]
  }
}
set windows [lsort -integer -index 0 $windows]

# ---------------------------------------------------------------- M7 shapes of the top
# Signal wires, their vias, supply straps and via arrays, each as a box in
# database units.
proc via_boxes {via placed layer} {
  set outline [$via getBBox]
  set x [expr {[$placed xMin] - [$outline xMin]}]
  set y [expr {[$placed yMin] - [$outline yMin]}]
  set found {}
  foreach box [$via getBoxes] {
    set box_layer [$box getTechLayer]
    if {$box_layer eq "NULL" || [$box_layer getName] ne $layer} continue
    lappend found [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $found
}

set shapes {}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend shapes {*}[via_boxes $via $shape M7]
      } elseif {[[$shape getTechLayer] getName] eq "M7"} {
        lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lappend shapes {*}[via_boxes $via $box M7]
      } elseif {[[$box getTechLayer] getName] eq "M7"} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Masters placed in the top must have nothing on M7 of their own.
set masters {}
foreach inst [$block getInsts] { dict set masters [[$inst getMaster] getName] [$inst getMaster] }
set master_shapes {}
dict for {name master} $masters {
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M7"} { lappend master_shapes $name }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"} { lappend master_shapes $name }
      }
    }
  }
}
if {[llength $master_shapes]} {
  error "top_views: cells with shapes of their own on M7: [lsort -unique $master_shapes]"
}

# A shape inside a chip window is written as an obstruction of its own, so
# the read-back check of the abstract finds that track blocked.
set intrusions {}
foreach box $shapes {
  lassign $box x0 y0 x1 y1
  set first [expr {($x0 - $half) / $group - 1}]
  set last  [expr {($x1 + $half) / $group + 1}]
  for {set index $first} {$index <= $last} {incr index} {
    foreach offset $chip_offsets {
      set centre [expr {$index * $group + $offset}]
      if {$centre - $half < $x1 && $centre + $half > $x0} { lappend intrusions $box }
    }
  }
}
set intrusions [lsort -unique $intrusions]
puts [format "M7: %d shapes of the top, %d chip tracks, %d shapes inside a chip window" \
        [llength $shapes] [llength $windows] [llength $intrusions]]

# ============================================================================
# Abstract
# ============================================================================
# Every layer the top uses is closed over the whole die, except M7, which is
# closed only between the chip windows.

set closed $views/${level}_closed.lef
write_abstract_lef -bloat_occupied_layers $closed

proc um {units} { format %.3f [expr {$units / double($::dbu)}] }

set m7_rects {}
set left $die_x0
foreach window $windows {
  lassign $window window_left window_right
  if {$window_left > $left} { lappend m7_rects [list $left 0 $window_left $die_y1] }
  set left $window_right
}
if {$left < $die_x1} { lappend m7_rects [list $left 0 $die_x1 $die_y1] }
lappend m7_rects {*}$intrusions

set lines {}
foreach rect $m7_rects { lappend lines "     RECT  [join [lmap value $rect { um $value }] { }] ;" }
set m7_obstruction [join $lines \n]

set stream [open $closed]
set text [read $stream]
close $stream
set start [string first "\n  OBS\n" $text]
set obstruction [string range $text $start end]
if {$start < 0 || ![regsub {(\n    LAYER M7 ;\n)\s*RECT\s+[-0-9. ]+;} $obstruction "\\1$m7_obstruction" obstruction]} {
  error "top_views: no M7 obstruction in $closed"
}
set text "[string range $text 0 [expr {$start - 1}]]$obstruction"
set stream [open $views/$level.lef w]
puts -nonewline $stream $text
close $stream
file delete $closed
