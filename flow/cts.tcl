# ============================================================================
# cts.tcl
# Clock trees, then setup and hold repair on them
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] gate.tcl]

# ---------------------------------------------------------------- early registers
# settings(early_latency) ps ahead of the balanced tree, built as skew.
set tree_options {}
if {[info exists settings(early_latency)]} {
  set early_pins {}
  foreach cell [all_registers -cells -edge_triggered] {
    if {[is_early_register [get_full_name $cell]]} {
      lappend early_pins [get_pins -of_objects $cell -filter "direction == input && is_clock"]
    }
  }
  set_clock_latency [expr {-$settings(early_latency)}] $early_pins
  lappend tree_options -latency_as_skew
  puts "cts: [llength $early_pins] registers clocked $settings(early_latency) ps early"
}

# ---------------------------------------------------------------- trees
# Clock wires are estimated on M5, where the tree is routed.
estimate_parasitics -placement
set tree_buffers $tech(clock_cells)
if {[info exists settings(cts_buffers)]} {
  set tree_buffers $settings(cts_buffers)
  lappend tree_options -root_buf $settings(cts_root_buffer) -sink_clustering_max_diameter $settings(cts_cluster_diameter)
}
clock_tree_synthesis -buf_list $tree_buffers -max_skew $settings(cts_max_skew) \
  -sink_clustering_size $settings(cts_cluster_size) -apply_ndr $settings(cts_ndr) {*}$tree_options
set_propagated_clock [all_clocks]

# Port budgets follow the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] join_strips.tcl]
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# ---------------------------------------------------------------- repair
repair_electrical
estimate_parasitics -placement
repair_timing -setup -setup_margin $settings(repair_setup_margin)

estimate_parasitics -placement
repair_hold $settings(repair_hold_margin)

source [file join [file dirname [info script]] join_strips.tcl]
detailed_placement
check_placement -verbose
global_connect

# ---------------------------------------------------------------- gate
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
stage_gate cts

write_db  $output.odb
write_def $output.def
