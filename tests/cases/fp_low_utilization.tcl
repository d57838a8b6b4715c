# ============================================================================
# fp_low_utilization.tcl
# Bad floorplan: a fifth of the cells removed
# ============================================================================

source [file join [file dirname [info script]] .. .. flow load.tcl]
set block [ord::get_db_block]

set index 0
set removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
  if {[incr index] % 5 == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "case: $removed cells removed"

write_def $output.def
