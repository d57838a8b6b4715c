# ============================================================================
# fp_chain_cut.tcl
# Bad scan: one flop cut from its chain
# ============================================================================

source [file join [file dirname [info script]] .. .. flow load.tcl]
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  set iterm [$inst findITerm SI]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getBTerms]]} continue
  $iterm disconnect
  puts "case: [$inst getName]/SI disconnected"
  break
}

write_def $output.def
