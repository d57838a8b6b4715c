# ============================================================================
# fp_macro_flip.tcl
# Bad floorplan: a west table macro facing outwards
# ============================================================================

source [file join [file dirname [info script]] .. .. flow load.tcl]
set block [ord::get_db_block]

set turned 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match *way0_bank0* [$inst getName]]} continue
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setOrient R0
  $inst setPlacementStatus $status
  puts "case: [$inst getName] turned to R0"
  incr turned
}
if {$turned != 1} { error "fp_macro_flip: no single macro of way 0, bank 0" }

write_def $output.def
