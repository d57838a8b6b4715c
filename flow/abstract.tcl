# ============================================================================
# abstract.tcl
# Abstract and timing view of the routed partition
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
set views $::env(FLOW_VIEWS)
file mkdir $views

extract_parasitics -ext_model_file $tech(rcx_rules) -for_timing

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output.
write_abstract_lef -bloat_occupied_layers $views/$level.lef
write_timing_model -library_name ${level}_$corners -cell_name $level $views/${level}_$corners.lib
