# ============================================================================
# fp_pin_side.tcl
# Bad floorplan: a descriptor input on the north edge
# ============================================================================

source [file join [file dirname [info script]] .. .. flow load.tcl]
set block [ord::get_db_block]

set die [$block getDieArea]
set box [[$block findBTerm desc_in_valid] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
place_pin -pin_name desc_in_valid -layer M5 -location [list $x [expr {[$die yMax] / double([$block getDbUnitsPerMicron])}]] \
  -force_to_die_boundary
puts "case: desc_in_valid moved to the north edge"

write_def $output.def
