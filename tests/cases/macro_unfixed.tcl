# ============================================================================
# macro_unfixed.tcl
# Bad layout: a macro left movable
# ============================================================================

source [file join [file dirname [info script]] .. .. flow load.tcl]
set block [ord::get_db_block]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set macro [lindex $macros 0]
$macro setPlacementStatus PLACED
puts "case: [$macro getName] set PLACED"

write_db $output.odb
