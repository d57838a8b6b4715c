# ============================================================================
# repair.tcl
# Port buffers, electrical and setup repair after global placement
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

# Global placement leaves some cells over the macros and partitions; the
# repairs below work from legal places, so their buffers land near them.
source [file join [file dirname [info script]] join_strips.tcl]
detailed_placement

estimate_parasitics -placement

# Every switching port gets its own buffer.
buffer_ports -inputs -outputs
repair_electrical

# The port buffers and the repairs cost the paths that placement had met.
# The repair aims at the placement gate's margin, since its sizing gives
# slack back for area down to the margin that it is given.
estimate_parasitics -placement
repair_timing -setup -setup_margin $settings(margin,place)

# New cells join the supplies.
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db  $output.odb
write_def $output.def
