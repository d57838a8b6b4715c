# ============================================================================
# placed_views.tcl
# Netlist and estimated parasitics of a placed level
# ============================================================================

source [file join [file dirname [info script]] .. flow load.tcl]
file mkdir $output/layout $output/parasitics

# The estimate goes by the wire values alone, so one file serves both corners.
estimate_parasitics -placement -spef_file $output/parasitics/SS.spef
file copy -force $output/parasitics/SS.spef $output/parasitics/FF.spef
write_verilog $output/layout/final.v
