# ============================================================================
# detail_route.tcl
# Fillers and detailed routing
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
set reports [file join [file dirname $output] reports]
file mkdir $reports

detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# Fillers go in after the router: placed before it, they drew vias on M1
# that break the kit's corner spacing of V1 (V1.S.2).
filler_placement $tech(fill_cells)
global_connect
check_placement -verbose

write_db  $output.odb
write_def $output.def
