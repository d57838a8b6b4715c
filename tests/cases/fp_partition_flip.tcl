# ============================================================================
# fp_partition_flip.tcl
# Bad floorplan: a north-row partition left unmirrored
# ============================================================================

source [file join [file dirname [info script]] .. .. flow load.tcl]
set block [ord::get_db_block]

set inst [$block findInst u_port4]
if {$inst eq "NULL"} { error "fp_partition_flip: no u_port4" }
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setPlacementStatus $status
puts "case: u_port4 turned to R0"

write_def $output.def
