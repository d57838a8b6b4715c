# ============================================================================
# macro_outside.tcl
# Bad layout: a macro across the core's north edge
# ============================================================================

source [file join [file dirname [info script]] .. .. flow load.tcl]
set block [ord::get_db_block]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set macro [lindex $macros end]
set core [$block getCoreArea]
set height [[$macro getMaster] getHeight]
lassign [$macro getLocation] x y
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
$macro setLocation $x [expr {[$core yMax] - $height / 2}]
$macro setPlacementStatus $status
puts "case: [$macro getName] moved to straddle the core's north edge"

write_db $output.odb
