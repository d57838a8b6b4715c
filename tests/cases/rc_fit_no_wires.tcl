# ============================================================================
# rc_fit_no_wires.tcl
# Bad layout: a routed database without its wires
# ============================================================================

source [file join [file dirname [info script]] .. .. flow load.tcl]

set removed 0
foreach net [[ord::get_db_block] getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
if {!$removed} { error "rc_fit_no_wires: no routed net in $::env(FLOW_INPUT)" }
write_db $output.odb
puts "case: detailed routes of $removed nets removed"
