# ============================================================================
# detail_place.tcl
# Legal placement
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] gate.tcl]
source [file join [file dirname [info script]] join_strips.tcl]
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
stage_gate place

write_db  $output.odb
write_def $output.def
