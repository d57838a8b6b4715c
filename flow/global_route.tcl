# ============================================================================
# global_route.tcl
# Global routing, repair on its wires, fillers
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] gate.tcl]
set reports [file join [file dirname $output] reports]
file mkdir $reports

# ---------------------------------------------------------------- route
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------- repair
repair_electrical
repair_timing -setup -setup_margin $settings(repair_setup_margin)

if {![info exists settings(repair_hold_grt)] || $settings(repair_hold_grt)} {
  repair_hold $settings(repair_hold_margin)
}

global_route -start_incremental
source [file join [file dirname [info script]] join_strips.tcl]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
global_connect

# ---------------------------------------------------------------- gate
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
stage_gate grt

write_db  $output.odb
write_def $output.def
