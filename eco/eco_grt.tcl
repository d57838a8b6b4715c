# ============================================================================
# eco_grt.tcl
# Global route of the ECO'd partition for the correlation
# ============================================================================
# The ECO routes only its changed nets, so the correlation takes the whole
# netlist routed globally afresh, with the flow's layers, as its estimate.
# The global router passes over a net that has detailed wires, so the signal
# nets' wires are removed first; supply nets keep theirs.

source [file join [file dirname [info script]] .. flow load.tcl]
set removed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr removed }
}
puts "eco_grt: detailed wires removed from $removed signal nets"
if {!$removed} { error "eco_grt: no detailed wires found in $::env(FLOW_INPUT)" }
global_route
write_db $output.odb
