# ============================================================================
# correlation.tcl
# Setup slack at global route against extracted parasitics
# ============================================================================

set level      $::env(FLOW_LEVEL)
set stage      $::env(CORRELATION_STAGE)
set endpoints  $::env(CORRELATION_ENDPOINTS)
set parasitics [expr {[info exists ::env(CORRELATION_SPEF)] ? $::env(CORRELATION_SPEF) : ""}]
set count      1000
set window     25.0
set share_min  95.0
set unannotated_pct 1.0

proc row {ok name detail} {
  puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}
proc stop {name detail} {
  row 0 $name $detail
  puts "FAIL correlation of $::level"
  exit 1
}

# ---------------------------------------------------------------- inputs
if {$stage ni {grt extracted}} { stop inputs "CORRELATION_STAGE is $stage, not grt or extracted" }
set missing {}
if {![file exists $::env(FLOW_INPUT)]} { lappend missing $::env(FLOW_INPUT) }
if {$stage eq "extracted"} {
  if {![file exists $endpoints]} { lappend missing $endpoints }
  if {$parasitics ne "" && ![file exists $parasitics]} { lappend missing $parasitics }
}
if {[llength $missing]} { stop inputs_$stage "missing: [join $missing {, }]" }

# ---------------------------------------------------------------- design
# The slow corner alone, with the tree built and its clocks propagated
set ::env(FLOW_CORNERS) ss
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow load.tcl]
set_propagated_clock [all_clocks]

# ============================================================================
# Global route: the worst endpoints
# ============================================================================

if {$stage eq "grt"} {
  if {[catch {estimate_parasitics -global_routing} message]} {
    stop routes "no global routes in $::env(FLOW_INPUT): $message"
  }
  set ends {}
  foreach end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_full_name [get_property $end endpoint]] [sta::time_sta_ui [$end slack]]]
  }
  set ends [lrange [lsort -real -index 1 $ends] 0 [expr {$count - 1}]]
  if {![llength $ends]} { stop endpoints "no setup endpoint in $::env(FLOW_INPUT)" }
  set stream [open $endpoints w]
  foreach end $ends { puts $stream [join $end \t] }
  close $stream
  puts [format "correlation: %d endpoints of %s at global route, worst %.1f ps" [llength $ends] $level [lindex $ends 0 1]]
  exit 0
}

# ============================================================================
# Extracted: the same endpoints
# ============================================================================

if {$parasitics eq ""} {
  extract_parasitics -for_timing -ext_model_file $tech(rcx_rules)
  set source "own extraction"
} else {
  read_spef $parasitics
  set source $parasitics
}

# A SPEF of another layout leaves nets without parasitics.
with_output_to_variable annotation { report_parasitic_annotation }
set unannotated [expr {[regexp {(\d+) unannotated} $annotation -> found] ? $found : -1}]
set nets [llength [get_nets *]]
set unannotated_share [expr {100.0 * $unannotated / $nets}]

set stream [open $endpoints]
set lines [split [string trim [read $stream]] \n]
close $stream

set differences {}
set lost {}
foreach line $lines {
  lassign [split $line \t] name routed
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    set pin [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
  }
  set extracted [expr {$pin eq "" ? "" : [get_property $pin slack_max]}]
  if {![string is double -strict $extracted]} {
    lappend lost $name
    continue
  }
  lappend differences [list $name $routed $extracted [expr {$extracted - $routed}]]
}

# ---------------------------------------------------------------- histogram
# Extracted less global-route slack, in 10 ps bins
set edges {-50 -40 -30 -20 -10 0 10 20 30 40 50}
set bins [lrepeat [expr {[llength $edges] + 1}] 0]
foreach difference $differences {
  set value [lindex $difference 3]
  set bin 0
  foreach edge $edges { if {$value >= $edge} { incr bin } }
  lset bins $bin [expr {[lindex $bins $bin] + 1}]
}

puts "correlation: $level, [llength $lines] worst setup endpoints at SS, global route against $source"
puts [format "worst setup slack %.1f ps at global route, %.1f ps extracted" \
  [lindex [split [lindex $lines 0] \t] 1] [worst_slack -max]]
puts ""
puts [format "%-16s %6s" "Difference, ps" Count]
set labels [list "below -50"]
foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] { lappend labels "$low to $high" }
lappend labels "50 and above"
set largest [tcl::mathfunc::max 1 {*}$bins]
foreach label $labels value $bins {
  puts [format "%-16s %6d %s" $label $value [string repeat # [expr {round(50.0 * $value / $largest)}]]]
}

# ---------------------------------------------------------------- worst ten
puts ""
puts [format "%-60s %10s %10s %10s" Endpoint "Route, ps" "Extr., ps" "Diff., ps"]
set ranked [lsort -decreasing -command {apply {{a b} { expr {abs($a) < abs($b) ? -1 : abs($a) > abs($b)} }}} \
              -index 3 $differences]
foreach difference [lrange $ranked 0 9] {
  lassign $difference name routed extracted value
  puts [format "%-60s %10.1f %10.1f %10.1f" $name $routed $extracted $value]
}

# ---------------------------------------------------------------- verdict
set within 0
foreach difference $differences {
  if {abs([lindex $difference 3]) <= $window} { incr within }
}
set share [expr {100.0 * $within / [llength $lines]}]
puts ""
set passed [expr {$share >= $share_min}]
set annotated [expr {$unannotated >= 0 && $unannotated_share <= $unannotated_pct}]
row $annotated parasitics [format "%d of %d nets' drivers without parasitics (%.2f%%), at most %.2f%%" \
  $unannotated $nets $unannotated_share $unannotated_pct]
row [expr {![llength $lost]}] endpoints_found "[llength $lost] of [llength $lines] endpoints not found[expr {[llength $lost] ? ", first [lindex $lost 0]" : ""}]"
row $passed correlation [format "%d of %d endpoints (%.1f%%) within %.0f ps, at least %.0f%%" \
  $within [llength $lines] $share $window $share_min]
if {$passed && $annotated && ![llength $lost]} {
  puts "PASS correlation of $level"
  exit 0
}
puts "FAIL correlation of $level"
exit 1
