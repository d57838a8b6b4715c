# ============================================================================
# layout_figures.tcl
# Utilization, clock skew and insertion delay of a level
# ============================================================================

set level      $::env(FLOW_LEVEL)
set input      $::env(FLOW_INPUT)
set parasitics $::env(FIGURES_PARASITICS)
set spread_pct 5.0
set insertion_budget 250.0
set unannotated_pct 1.0

# Release 1.2 bound on the cells that hold repair leaves in the top
set hold_cell_bound [dict create eqi_top 1500]

proc row {ok name detail} {
  puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { set ::failed 1 }
}
set failed 0

# ---------------------------------------------------------------- inputs
set missing {}
if {![file exists $input]} { lappend missing $input }
if {$parasitics ni {placement global_route extract} && ![file exists $parasitics]} { lappend missing $parasitics }
if {[llength $missing]} {
  row 0 inputs "missing: [join $missing {, }]"
  puts "FAIL layout figures of $level"
  exit 1
}

# ---------------------------------------------------------------- design
# The slow corner alone, with the flow's own set-up
set ::env(FLOW_CORNERS) ss
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow load.tcl]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
puts "figures: $level from $input, parasitics: $parasitics"

switch $parasitics {
  placement    { estimate_parasitics -placement }
  global_route { estimate_parasitics -global_routing }
  default      { load_parasitics $parasitics }
}
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] unannotated.tcl]
set unannotated [unannotated_drivers]
set nets [llength [get_nets *]]

# ============================================================================
# Utilization
# ============================================================================
# Fill and decap cells are spacers in the kit's LEF, taps are well taps.

set area(cells)  0.0
set area(macros) 0.0
set area(taps)   0.0
set area(fill)   0.0
set count(cells) 0

# The repairs name each cell that they insert for hold hold<N>.
set count(hold) 0
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} { incr count(hold) }
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set kind macros
  } else {
    switch [$master getType] {
      CORE_WELLTAP { set kind taps }
      CORE_SPACER  { set kind fill }
      default      { set kind cells; incr count(cells) }
    }
  }
  set area($kind) [expr {$area($kind) + $size}]
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * ($area(cells) + $area(macros)) / $core_area}]
set with_taps   [expr {100.0 * ($area(cells) + $area(macros) + $area(taps)) / $core_area}]

# ============================================================================
# Clock arrival at the registers
# ============================================================================

source [file join [file dirname [info script]] register_arrival.tcl]
set clock   [get_clocks core_clk]
set period  [get_property $clock period]
set arrival [register_arrivals core_clk]

# A built tree leaves a few dozen registers on a leaf net (24 a cluster here,
# 32 behind a clock gate); far more on one net means there is no tree.
set leaf_max 64
set leaves {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  dict incr leaves [get_full_name [get_nets -of_objects $pin]]
}
set widest [lindex [lsort -integer -decreasing -stride 2 -index 1 $leaves] 1]

# ---------------------------------------------------------------- port registers
# Registers that take an input bus or drive an output bus of the pipe
set port_registers {}
if {$level eq "eqi_top"} {
  foreach pin [get_fanout -from [get_ports {desc_in_* deq_in_*}] -endpoints_only] {
    set cell [get_cells -of_objects $pin]
    if {[dict exists $arrival [get_full_name $cell]]} { dict set port_registers [get_full_name $cell] 1 }
  }
  foreach pin [get_fanin -to [get_ports {desc_out_* hold_mask*}] -startpoints_only] {
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    if {[dict exists $arrival [get_full_name $cell]]} { dict set port_registers [get_full_name $cell] 1 }
  }
}

# ============================================================================
# Results
# ============================================================================

if {![dict size $arrival]} {
  row 0 registers "no core_clk register has an arrival"
  puts "FAIL layout figures of $level"
  exit 1
}
with_output_to_variable skew_text { report_clock_skew -clock core_clk -digits 1 }
set skew [expr {[regexp {(-?[\d.]+)\s+setup skew} $skew_text -> value] ? $value : "none"}]
lassign [spread $arrival] first mean last
set ports [dict filter $arrival script {name time} { dict exists $port_registers $name }]

# ---------------------------------------------------------------- table
puts ""
puts [format "%-28s %12s" Figure Value]
puts [format "%-28s %12.1f um2" "core area" $core_area]
puts [format "%-28s %12.1f um2" "cell area" $area(cells)]
puts [format "%-28s %12.1f um2" "macro area" $area(macros)]
puts [format "%-28s %12.1f um2" "tap area" $area(taps)]
puts [format "%-28s %12.1f um2" "fill and decap area" $area(fill)]
puts [format "%-28s %12d" "cells" $count(cells)]
puts [format "%-28s %12d" "hold cells" $count(hold)]
puts [format "%-28s %12.1f %%" "utilization" $utilization]
puts [format "%-28s %12.1f %%" "utilization with taps" $with_taps]
puts [format "%-28s %12d" "core_clk registers" [dict size $arrival]]
puts [format "%-28s %12.1f ps" "arrival, least" $first]
puts [format "%-28s %12.1f ps" "arrival, mean" $mean]
puts [format "%-28s %12.1f ps" "arrival, most" $last]
puts [format "%-28s %12.1f ps" "arrival spread" [expr {$last - $first}]]
puts [format "%-28s %12s ps" "setup skew" $skew]
if {[dict size $ports]} {
  lassign [spread $ports] port_first port_mean port_last
  puts [format "%-28s %12d" "port registers" [dict size $ports]]
  puts [format "%-28s %12.1f ps" "port arrival, least" $port_first]
  puts [format "%-28s %12.1f ps" "port arrival, mean" $port_mean]
  puts [format "%-28s %12.1f ps" "port arrival, most" $port_last]
  puts [format "%-28s %12.1f ps" "port mean less all mean" [expr {$port_mean - $mean}]]
}
puts ""

# ---------------------------------------------------------------- rules
if {[file exists $parasitics]} {
  set share [expr {100.0 * $unannotated / $nets}]
  row [expr {$unannotated >= 0 && $share <= $unannotated_pct}] parasitics \
    [format "%d of %d nets' drivers without parasitics (%.2f%%), at most %.2f%%" $unannotated $nets $share $unannotated_pct]
}
row [expr {$widest ne "" && $widest <= $leaf_max}] clock_tree \
  "at most $widest core_clk registers on one net, limit $leaf_max"

if {$level eq "eqi_top"} {
  if {![dict size $ports]} {
    row 0 port_register_spread "no register found on the pipe's port buses"
  } else {
    set window [expr {$period * $spread_pct / 100.0}]
    set worst 0.0
    set worst_name ""
    set outside 0
    dict for {name time} $ports {
      set offset [expr {abs($time - $port_mean)}]
      if {$offset > $window} { incr outside }
      if {$offset > $worst} { set worst $offset; set worst_name $name }
    }
    row [expr {$outside == 0}] port_register_spread \
      [format "%d of %d beyond %.1f ps (%.0f%% of %.0f ps) of their mean, worst %.1f ps at %s" \
         $outside [dict size $ports] $window $spread_pct $period $worst $worst_name]
  }
} else {
  row [expr {$mean <= $insertion_budget}] insertion_delay \
    [format "mean %.1f ps at SS (%.1f to %.1f), budget %.0f ps" $mean $first $last $insertion_budget]
}

if {[dict exists $hold_cell_bound $level]} {
  set bound [dict get $hold_cell_bound $level]
  row [expr {$count(hold) <= $bound}] hold_cells "$count(hold) cells inserted for hold, at most $bound"
}

if {$failed} {
  puts "FAIL layout figures of $level"
  exit 1
}
puts "PASS layout figures of $level"
