# ============================================================================
# global_place.tcl
# Timing-driven global placement and scan stitching
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

global_placement -timing_driven -density $settings(density) -random_seed $settings(seed)

# Chains follow the placement just made.
source [file join [file dirname [info script]] scan_stitch.tcl]

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db  $output.odb
write_def $output.def
write_verilog $output.v
