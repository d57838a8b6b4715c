# ============================================================================
# corr_other_netlist.tcl
# Bad layout: one buffer resized after global routing
# ============================================================================

source [file join [file dirname [info script]] .. .. flow load.tcl]

set resized ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  set name [[$inst getMaster] getName]
  if {[regexp {^BUFx2_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    $inst swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_$flavour]
    set resized "[$inst getName] from $name"
    break
  }
}
if {$resized eq ""} { error "corr_other_netlist: no BUFx2 in $::env(FLOW_INPUT)" }
write_db $output.odb
puts "case: $resized to BUFx4"
