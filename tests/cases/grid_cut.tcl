# ============================================================================
# grid_cut.tcl
# Bad layout: the M5 straps of VDD removed
# ============================================================================

source [file join [file dirname [info script]] .. .. flow load.tcl]
set block [ord::get_db_block]

set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
if {$removed == 0} { error "grid_cut: VDD has no M5 straps" }
puts "case: $removed VDD straps on M5 removed"

write_db $output.odb
