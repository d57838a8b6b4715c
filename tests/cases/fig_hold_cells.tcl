# ============================================================================
# fig_hold_cells.tcl
# Bad layout: more hold cells than the top's bound
# ============================================================================

source [file join [file dirname [info script]] .. .. flow load.tcl]
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]

# Each cell stands unconnected beside the core, named as the repair names them.
for {set index 0} {$index < 1501} {incr index} {
  set inst [odb::dbInst_create $block $master "hold[expr {900000 + $index}]"]
  $inst setLocation 0 0
  $inst setPlacementStatus PLACED
}
puts "case: 1501 hold cells added"

write_db $output.odb
