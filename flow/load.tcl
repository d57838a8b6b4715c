# ============================================================================
# load.tcl
# Reads technology, libraries and the design of one stage
# ============================================================================
# Sourced at the start of every stage. The design comes from FLOW_NETLIST
# (first stage) or FLOW_INPUT (a database of the stage before).

source $::env(TECH_TCL)
set_thread_count $::env(THREADS)
set level $::env(FLOW_LEVEL)
set output $::env(FLOW_OUTPUT)
file mkdir [file dirname $output]

# ---------------------------------------------------------------- views
# FLOW_CORNERS names the corners of the session (ss alone unless a stage asks
# for more). A hardened partition enters the top by its abstract and its
# timing view of each corner, FLOW_BLOCK_VIEWS.lef and FLOW_BLOCK_VIEWS_CORNER.lib.
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "ss"}]
set block_views [expr {[info exists ::env(FLOW_BLOCK_VIEWS)] ? $::env(FLOW_BLOCK_VIEWS) : ""}]

foreach lef [concat $tech(lef) $tech(macro_lef)] { read_lef $lef }
if {$block_views ne ""} { read_lef $block_views.lef }

if {[llength $corners] > 1} { define_corners {*}$corners }
foreach corner $corners {
  set libs [concat $tech(lib,$corner) $tech(macro_lib)]
  if {$block_views ne ""} { lappend libs ${block_views}_$corner.lib }
  set options [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach lib $libs { read_liberty {*}$options $lib }
}

# ---------------------------------------------------------------- design
if {[info exists ::env(FLOW_INPUT)]} {
  read_db $::env(FLOW_INPUT)
} else {
  read_verilog $::env(FLOW_NETLIST)
  link_design $level
}

# Behind the clock tree the port budgets count from its mean arrival.
set clocks_built [expr {[info exists ::env(FLOW_CLOCKS_BUILT)] && $::env(FLOW_CLOCKS_BUILT)}]
if {$clocks_built} { set ::clock_tree_built 1 }
read_sdc $::env(FLOW_SDC)
if {$clocks_built} { set_propagated_clock [all_clocks] }
source $tech(rc)
set_dont_use $tech(dont_use)

# ---------------------------------------------------------------- parasitics
# The port budgets' reference register is chosen from the clock arrivals
# when the constraints are read. Behind the tree they are read again once
# the wires are extracted or read, so that every stage and script takes the
# register that sign-off takes. Chosen before extraction, it moved the top's
# input-port ends at FF by up to 14 ps.
proc load_parasitics {source} {
  global tech
  switch $source {
    extract        { extract_parasitics -ext_model_file $tech(rcx_rules) -for_timing }
    global_routing { estimate_parasitics -global_routing }
    placement      { estimate_parasitics -placement }
    default        { read_spef $source }
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
  }
}

# ---------------------------------------------------------------- routing layers
# Placement judges congestion from global routes, so the layers hold from the
# first stage that has tracks.
source [file join [file dirname [info script]] $level settings.tcl]
if {[info exists ::env(FLOW_INPUT)]} {
  set_routing_layers -signal $settings(signal_layers) -clock $settings(clock_layers)
  set_global_routing_layer_adjustment $settings(signal_layers) $settings(layer_adjustment)
}

# ---------------------------------------------------------------- electrical repair
# scan_en is held by case analysis in both modes, so repair_design would
# leave its net, which reaches every scan flop, without a buffer tree. It is
# freed while the repair runs.
proc repair_electrical {} {
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
}

# ---------------------------------------------------------------- early registers
# Registers that settings(early_registers) names, which the clock tree
# reaches early and the scan chains keep apart.
proc is_early_register {name} {
  global settings
  if {![info exists settings(early_registers)]} { return 0 }
  foreach pattern $settings(early_registers) {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# ---------------------------------------------------------------- hold repair
# Hold buffers come from the level's share of the hold list only: the other
# buffers are barred while the repair runs, and the delay cells, which every
# other step leaves alone, are freed for it. settings(hold_options,STAGE)
# adds the level's own options of the repair at that stage.
proc repair_hold {margin {stage ""}} {
  global tech settings
  set other_buffers {}
  foreach cell [get_lib_cells */BUF*] {
    if {[get_name $cell] ni $settings(hold_cells)} { lappend other_buffers $cell }
  }
  set_dont_use $other_buffers
  unset_dont_use [get_lib_cells $settings(hold_cells)]
  set options [expr {[info exists settings(hold_options,$stage)] ? $settings(hold_options,$stage) : {}}]
  repair_timing -hold -hold_margin $margin {*}$options
  unset_dont_use $other_buffers
  set_dont_use $tech(dont_use)
}
