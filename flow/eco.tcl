# ============================================================================
# eco.tcl
# Timing repair on the routed design's extracted wires
# ============================================================================
# The last setup and hold misses are repaired on extracted parasitics. New
# and resized cells are legalized with the fillers out, and only the nets
# they touch are routed again.

source [file join [file dirname [info script]] load.tcl]
set reports [file join [file dirname $output] reports]
file mkdir $reports

load_parasitics extract
set before [list [worst_slack -max] [worst_slack -min]]
puts "eco: before repair, setup WNS [lindex $before 0] ps, hold WNS [lindex $before 1] ps"

# ---------------------------------------------------------------- repair
global_route -start_incremental
remove_fillers

repair_electrical
repair_timing -setup -setup_margin $settings(eco_setup_margin)

repair_hold $settings(eco_hold_margin) eco

source [file join [file dirname [info script]] join_strips.tcl]
detailed_placement
global_route -end_incremental

# ---------------------------------------------------------------- route
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement $tech(fill_cells)
global_connect
check_placement -verbose

load_parasitics extract
puts "eco: after repair, setup WNS [worst_slack -max] ps, hold WNS [worst_slack -min] ps"

write_db  $output.odb
write_def $output.def
