# ============================================================================
# abstract.tcl
# Abstract and timing view of the routed partition
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
set views $::env(FLOW_VIEWS)
file mkdir $views

# A placed partition, whose views only place the top, is timed on
# estimated wires.
load_parasitics [expr {$clocks_built ? "extract" : "placement"}]

# ---------------------------------------------------------------- supply pins
# The top's drop analysis draws a block's current at the middle of each of
# its supply pin shapes. Whole straps would put the partition's load on one
# column, so each M6 strap is written as segments about as long as the
# top's M7 strap spacing, where the top's via stacks land on it.
set segment 1.92
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach net {VDD VSS} {
  set bterm [[ord::get_db_block] findBTerm $net]
  foreach bpin [$bterm getBPins] {
    set shapes {}
    foreach box [$bpin getBoxes] {
      lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      set pieces [expr {max(1, round(($x1 - $x0) / ($segment * $dbu)))}]
      if {[$layer getName] ne "M6"} { set pieces 1 }
      for {set piece 0} {$piece < $pieces} {incr piece} {
        set left  [expr {$x0 + ($x1 - $x0) * $piece / $pieces}]
        set right [expr {$x0 + ($x1 - $x0) * ($piece + 1) / $pieces}]
        odb::dbBox_create $bpin $layer $left $y0 $right $y1
      }
    }
    $bpin setPlacementStatus FIRM
  }
}

# ---------------------------------------------------------------- views
# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output. The abstract comes from the slow corner's.
if {$corners eq "ss"} { write_abstract_lef -bloat_occupied_layers $views/$level.lef }
write_timing_model -library_name ${level}_$corners -cell_name $level $views/${level}_$corners.lib
