# ============================================================================
# supply_open.tcl
# Bad layout: one cell's power pin taken off VDD
# ============================================================================

source [file join [file dirname [info script]] .. .. flow load.tcl]
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm VDD]
  if {$iterm eq "NULL"} continue
  $iterm disconnect
  puts "case: [$inst getName]/VDD disconnected"
  break
}

write_db $output.odb
