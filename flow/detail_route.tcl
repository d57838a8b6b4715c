# ============================================================================
# detail_route.tcl
# Fillers and detailed routing
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
set reports [file join [file dirname $output] reports]
file mkdir $reports

# Fillers go in before the router, which then sees their rails.
filler_placement $tech(fill_cells)
global_connect
check_placement -verbose

detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

write_db  $output.odb
write_def $output.def
