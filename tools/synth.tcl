# ============================================================================
# synth.tcl
# gatesyn script for one level of the hierarchy
# ============================================================================
# Run from the project root by tools/tools.mk, with the variables below in the
# environment.

foreach name {SYNTH_TOP SYNTH_RTL SYNTH_SDC SYNTH_OUT TECH_TCL THREADS} {
  if {![info exists ::env($name)]} { error "synth.tcl: $name is not set" }
}
set top     $::env(SYNTH_TOP)
set out     $::env(SYNTH_OUT)
set boxes   [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}]
file mkdir $out

source $::env(TECH_TCL)
set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- libraries
# Cell libraries first: the first sets the units (ps, fF).
foreach lib $tech(lib,ss) { read_liberty $lib }
foreach lib $tech(macro_lib) { read_liberty $lib }
set_dont_use $tech(dont_use_synth)

read_lef $tech(lef)
read_lef $tech(macro_lef)
source $tech(rc)

set_tie_cells -high $tech(tie_high) -low $tech(tie_low)

# ---------------------------------------------------------------- registers
# Registers stay as written, with their own polarity, so that sign-off's RTL
# check and the equivalence check pair them by name. Choices whose arms agree
# keep their value when the select is unknown, as the four-state simulation
# after reset expects.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros -needed_arms

# ---------------------------------------------------------------- design
set rtl_options [list -top $top]
foreach box $boxes { lappend rtl_options -blackbox $box }
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The synthesis gate wants an estimated slack of zero or more, and an aim of
# the whole period lands within a picosecond or two of zero either way, so
# 1% of the period is kept in hand.
set_layout_estimate -figures {aim 0.99}

# The stages guide the equivalence check and leave the netlist as it is.
synthesize -effort high -stages $out/stages

# ---------------------------------------------------------------- results
report_results                   > $out/results.rpt
report_cell_usage                > $out/cells.rpt
report_design_area               > $out/area.rpt
report_estimate -path_count 4    > $out/estimate.rpt
report_checks -path_count 10     > $out/timing.rpt
write_netlist $out/$top.v
