# ============================================================================
# macro_off_track.tcl
# Bad layout: a macro moved off its pin tracks
# ============================================================================

source [file join [file dirname [info script]] .. .. flow load.tcl]
set block [ord::get_db_block]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set macro [lindex $macros 0]
# 10 nm south keeps the first macro, the foot of its stack, clear of its neighbours.
lassign [$macro getLocation] x y
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
$macro setLocation $x [expr {$y - 10}]
$macro setPlacementStatus $status
puts "case: [$macro getName] moved 10 nm south"

write_db $output.odb
