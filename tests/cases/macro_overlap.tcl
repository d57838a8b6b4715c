# ============================================================================
# macro_overlap.tcl
# Bad layout: one macro moved onto another
# ============================================================================

source [file join [file dirname [info script]] .. .. flow load.tcl]
set block [ord::get_db_block]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
lassign $macros still moved
lassign [$still getLocation] x y
set status [$moved getPlacementStatus]
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 96}] $y
$moved setPlacementStatus $status
puts "case: [$moved getName] moved onto [$still getName]"

write_db $output.odb
