# ============================================================================
# correlation.tcl
# Global-route estimate against extraction, one netlist
# ============================================================================

set level     $::env(FLOW_LEVEL)
set stage     $::env(CORRELATION_STAGE)
set dir       $::env(CORRELATION_DIR)
set count     1000
set window    25.0
set share_min 95.0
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
if {$stage ni {grt routed}} { stop inputs "CORRELATION_STAGE is $stage, not grt or routed" }
set missing {}
if {![file exists $::env(FLOW_INPUT)]} { lappend missing $::env(FLOW_INPUT) }
if {$stage eq "routed"} {
  foreach name {grt_endpoints.tsv grt_netlist.txt grt_source.txt} {
    if {![file exists $dir/$name]} { lappend missing $dir/$name }
  }
}
if {[llength $missing]} { stop inputs_$stage "missing: [join $missing {, }]" }
file mkdir $dir

# ---------------------------------------------------------------- design
# The slow corner alone, with the tree built and its clocks propagated
set ::env(FLOW_CORNERS) ss
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow load.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ============================================================================
# Netlist
# ============================================================================
# Instances with their masters and every signal net with its pins, sorted.
# Cells without signal pins (fill, decap, taps) are left out, because the
# detailed-route stage adds fill.

proc netlist_lines {block} {
  set lines {}
  set signal_masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $signal_masters $name]} {
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
      }
      dict set signal_masters $name $signal
    }
    if {[dict get $signal_masters $name]} { lappend lines "cell [$inst getName] $name" }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    lappend lines "net [$net getName] [lsort $pins]"
  }
  return [lsort $lines]
}

proc write_lines {path lines} {
  set stream [open $path w]
  puts $stream [join $lines \n]
  close $stream
}

# ============================================================================
# Path figures
# ============================================================================
# Slack, required time, arrival, setup margin, launch clock arrival and the
# data path split into wire and cell delay, all in ps

proc find_object {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    set pin [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
  }
  return $pin
}

proc path_figures {end} {
  set points [get_property $end points]
  set start [get_full_name [get_property $end startpoint]]
  set first [get_property [lindex $points 0] arrival]

  # Launch clock arrival, at the clock pin behind the startpoint. An input
  # port's arrival holds the clock arrival of its budget's reference, so all
  # of it counts as launch clock.
  set launch 0.0
  if {[get_property [get_property $end startpoint] is_port]} { set launch $first }
  set pins [[$end path] pins]
  set names [lmap pin $pins { get_full_name $pin }]
  set index [lsearch -exact $names $start]
  if {$index >= 0 && $index + 1 < [llength $pins]} {
    set clock_pin [lindex $pins [expr {$index + 1}]]
    foreach edge {rise fall} {
      set value [get_property $clock_pin arrival_max_$edge]
      if {[string is double -strict $value] && $value <= $first + 0.001 && $value > $launch} { set launch $value }
    }
  }

  # Wire and cell delay of the data path
  set wire 0.0
  set cell [expr {$first - $launch}]
  set last $first
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set is_port [get_property $pin is_port]
    set direction [get_property $pin direction]
    if {($is_port && $direction eq "output") || (!$is_port && $direction eq "input")} {
      set wire [expr {$wire + $arrival - $last}]
    } else {
      set cell [expr {$cell + $arrival - $last}]
    }
    set last $arrival
  }

  return [list $start \
    [get_property $end slack] \
    [sta::time_sta_ui [$end required]] \
    [sta::time_sta_ui [$end arrival]] \
    [sta::time_sta_ui [$end margin]] \
    $launch $wire $cell]
}

# ============================================================================
# Global route: the worst endpoints and the netlist
# ============================================================================

if {$stage eq "grt"} {
  if {[catch {load_parasitics global_routing} message]} {
    stop routes "no global routes in $::env(FLOW_INPUT): $message"
  }

  # Each path group gives its own worst paths, and an endpoint can be in
  # several groups, so the list keeps the worst path of each endpoint and is
  # cut after sorting.
  set ends {}
  set seen {}
  foreach end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set name [get_full_name [get_property $end endpoint]]
    if {[dict exists $seen $name]} { continue }
    dict set seen $name 1
    lappend ends [concat [list $name] [path_figures $end]]
  }
  set ends [lrange [lsort -real -index 2 $ends] 0 [expr {$count - 1}]]
  if {![llength $ends]} { stop endpoints "no setup endpoint in $::env(FLOW_INPUT)" }
  write_lines $dir/grt_endpoints.tsv [lmap end $ends { join $end \t }]

  set lines [netlist_lines $block]
  write_lines $dir/grt_netlist.txt $lines
  write_lines $dir/grt_source.txt [list $::env(FLOW_INPUT) $tech(rc)]
  puts [format "correlation: %d endpoints of %s at global route, worst %.1f ps; %d netlist lines" \
    [llength $ends] $level [lindex $ends 0 2] [llength $lines]]
  exit 0
}

# ============================================================================
# Detailed route: the same netlist, extracted
# ============================================================================

# ---------------------------------------------------------------- same netlist
set routed_lines [netlist_lines $block]
write_lines $dir/routed_netlist.txt $routed_lines
set stream [open $dir/grt_netlist.txt]
set grt_lines [split [string trim [read $stream]] \n]
close $stream

set seen {}
foreach line $routed_lines { dict set seen $line 1 }
set only_grt {}
foreach line $grt_lines {
  if {[dict exists $seen $line]} { dict unset seen $line } else { lappend only_grt $line }
}
set only_routed [dict keys $seen]
set same_netlist [expr {![llength $only_grt] && ![llength $only_routed]}]
if {!$same_netlist} {
  set first [lindex [concat $only_grt $only_routed] 0]
  stop same_netlist [format "%d lines of the global-route netlist and %d of %s differ, first: %s" \
    [llength $only_grt] [llength $only_routed] $::env(FLOW_INPUT) [string range $first 0 120]]
}

# ---------------------------------------------------------------- extraction
if {[catch {load_parasitics extract} message]} {
  stop extraction "$::env(FLOW_INPUT): $message"
}

# A database without detailed routes leaves nets without parasitics.
source [file join [file dirname [info script]] unannotated.tcl]
set unannotated [unannotated_drivers]
set nets [llength [get_nets *]]
set unannotated_share [expr {100.0 * $unannotated / $nets}]
set annotated [expr {$unannotated >= 0 && $unannotated_share <= $unannotated_pct}]

# ---------------------------------------------------------------- same endpoints
set stream [open $dir/grt_endpoints.tsv]
set grt_ends [split [string trim [read $stream]] \n]
close $stream

set rows {}
set lost {}
foreach line $grt_ends {
  set grt [lassign [split $line \t] name]
  lassign $grt grt_start grt_slack grt_required grt_arrival grt_margin grt_launch grt_wire grt_cell
  set object [find_object $name]
  set end ""
  if {$object ne ""} {
    set end [lindex [find_timing_paths -to $object -path_delay max -group_path_count 1 -endpoint_path_count 1 \
                       -sort_by_slack] 0]
  }
  if {$end eq ""} {
    lappend lost $name
    continue
  }
  set start [get_full_name [get_property $end startpoint]]
  set slack [get_property $end slack]

  # Where the worst path now starts elsewhere, the parts come from the
  # global-route path, and the path part holds the rest.
  set same $end
  set from [expr {$start ne $grt_start ? [find_object $grt_start] : ""}]
  if {$from ne ""} {
    set option [expr {[get_property $from is_port] ? "-from" : "-through"}]
    set same [lindex [find_timing_paths $option $from -to $object -path_delay max -group_path_count 1 \
                        -endpoint_path_count 1 -sort_by_slack] 0]
    if {$same eq ""} { set same $end }
  }
  lassign [path_figures $same] - same_slack required arrival margin launch wire cell

  # Extracted less estimated. The clock part holds both clock arrivals and
  # pessimism removal, the data part the rest, so the parts add up.
  set difference [expr {$slack - $grt_slack}]
  set path [expr {$slack - $same_slack}]
  set clock [expr {($required + $margin) - ($grt_required + $grt_margin) - ($launch - $grt_launch)}]
  set data_wire [expr {$grt_wire - $wire}]
  set data_cell [expr {$difference - $path - $clock - $data_wire}]

  set data [expr {abs($data_wire + $data_cell)}]
  if {abs($difference) <= $window} {
    set cause within
  } elseif {abs($path) >= $data && abs($path) >= abs($clock)} {
    set cause path
  } elseif {abs($clock) >= $data} {
    set cause clock
  } elseif {abs($data_wire) >= abs($data_cell)} {
    set cause data_wire
  } else {
    set cause data_cell
  }
  lappend rows [list $name $grt_start $start $grt_slack $slack $difference $clock $data_wire $data_cell $path $cause]
}

# ---------------------------------------------------------------- endpoint table
set stream [open $dir/endpoints.tsv w]
puts $stream [join {endpoint startpoint_grt startpoint_routed slack_grt_ps slack_routed_ps difference_ps
                    clock_ps data_wire_ps data_cell_ps path_ps cause} \t]
foreach row $rows {
  puts $stream [join [concat [lrange $row 0 2] [lmap value [lrange $row 3 9] { format %.2f $value }] [lindex $row 10]] \t]
}
close $stream

# ============================================================================
# Report
# ============================================================================

set total [llength $grt_ends]
set differences [lmap row $rows { lindex $row 5 }]
set within [llength [lsearch -all -exact -index 10 $rows within]]
set share [expr {100.0 * $within / $total}]

set stream [open $dir/grt_source.txt]
lassign [split [read $stream] \n] grt_input grt_rc
close $stream
puts "correlation: $level, $total worst setup endpoints at SS"
puts "  global route:   $grt_input, estimated with $grt_rc"
puts "  detailed route: $::env(FLOW_INPUT), extracted with $tech(rcx_rules)"
puts ""

# ---------------------------------------------------------------- distribution
set labels {"below -50" "-50 to -25" "-25 to -10" "-10 to 0" "0 to 10" "10 to 25" "25 to 50" "above 50"}
set bins [lrepeat [llength $labels] 0]
foreach value $differences {
  set bin [expr {$value < -50 ? 0 : $value < -25 ? 1 : $value < -10 ? 2 : $value < 0 ? 3 :
                 $value < 10 ? 4 : $value <= 25 ? 5 : $value <= 50 ? 6 : 7}]
  lset bins $bin [expr {[lindex $bins $bin] + 1}]
}
puts [format "%-24s %6s %7s" "Extracted - estimate, ps" Count Share]
foreach label $labels value $bins {
  puts [format "%-24s %6d %6.1f%%" $label $value [expr {100.0 * $value / $total}]]
}
if {[llength $differences]} {
  set sorted [lsort -real $differences]
  set mean [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  puts [format "mean %+.1f ps, median %+.1f ps, from %+.1f to %+.1f ps" $mean $median [lindex $sorted 0] [lindex $sorted end]]
}

# ---------------------------------------------------------------- misses by cause
# Mean parts of the difference over the misses of each cause
puts ""
puts [format "%-12s %6s %10s %10s %10s %10s" "Miss cause" Count "Clock, ps" "Wire, ps" "Cell, ps" "Path, ps"]
foreach cause {clock data_wire data_cell path} {
  set members [lsearch -all -inline -exact -index 10 $rows $cause]
  set sums {0.0 0.0 0.0 0.0}
  foreach row $members {
    set sums [lmap sum $sums value [lrange $row 6 9] { expr {$sum + $value} }]
  }
  set size [llength $members]
  puts [format "%-12s %6d %10s %10s %10s %10s" $cause $size {*}[lmap sum $sums {
    expr {$size ? [format %+.1f [expr {$sum / $size}]] : "-"}
  }]]
}

# ---------------------------------------------------------------- worst ten
puts ""
puts [format "%-52s %8s %8s %7s %7s %7s %7s %7s" Endpoint "Est." "Extr." Diff. Clock Wire Cell Path]
set ranked [lsort -decreasing -real -command {apply {{a b} {
  expr {abs($a) < abs($b) ? -1 : abs($a) > abs($b)}
}}} -index 5 $rows]
foreach row [lrange $ranked 0 9] {
  lassign $row name - - grt_slack slack difference clock data_wire data_cell path
  puts [format "%-52s %8.1f %8.1f %+7.1f %+7.1f %+7.1f %+7.1f %+7.1f" [string range $name end-51 end] \
    $grt_slack $slack $difference $clock $data_wire $data_cell $path]
}
puts "(slack and parts in ps)"

# ---------------------------------------------------------------- verdict
puts ""
set passed [expr {$share >= $share_min}]
row $same_netlist same_netlist "[llength $grt_lines] lines, the same at global and detailed route"
row $annotated parasitics [format "%d of %d nets' drivers without parasitics (%.2f%%), at most %.2f%%" \
  $unannotated $nets $unannotated_share $unannotated_pct]
row [expr {![llength $lost]}] endpoints_found \
  "[llength $lost] of $total endpoints not found[expr {[llength $lost] ? ", first [lindex $lost 0]" : ""}]"
row $passed correlation [format "%d of %d endpoints (%.1f%%) within %.0f ps, at least %.0f%%" \
  $within $total $share $window $share_min]
puts "endpoint table: $dir/endpoints.tsv"
if {$passed && $annotated && ![llength $lost]} {
  puts "PASS correlation of $level"
  exit 0
}
puts "FAIL correlation of $level"
exit 1
