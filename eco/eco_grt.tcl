# ============================================================================
# eco_grt.tcl
# Global route of the ECO'd partition for the correlation
# ============================================================================
# The ECO routes only its changed nets, so the correlation takes the whole
# netlist routed globally afresh, with the flow's layers, as its estimate.

source [file join [file dirname [info script]] .. flow load.tcl]
global_route
write_db $output.odb
