# ============================================================================
# eco_import.tcl
# Database of the ECO from its spliced DEF
# ============================================================================

source $::env(TECH_TCL)
set output $::env(FLOW_OUTPUT)

foreach lef [concat $tech(lef) $tech(macro_lef)] { read_lef $lef }
read_def $::env(ECO_DEF)
write_db $output.odb
