# ============================================================================
# scan_shift.tcl
# Writes the netlist of a placed database
# ============================================================================
# Run by the router with FLOW_INPUT (a database) and FLOW_OUTPUT (the netlist)
# in the environment.

foreach name {FLOW_INPUT FLOW_OUTPUT} {
  if {![info exists ::env($name)]} { error "scan_shift.tcl: $name is not set" }
}
if {![file exists $::env(FLOW_INPUT)]} { error "scan_shift.tcl: no database $::env(FLOW_INPUT)" }

file mkdir [file dirname $::env(FLOW_OUTPUT)]
read_db $::env(FLOW_INPUT)
write_verilog $::env(FLOW_OUTPUT)
