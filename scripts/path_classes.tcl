# ============================================================================
# path_classes.tcl
# Worst setup ends of a level, sorted by cause
# ============================================================================

set level  $::env(FLOW_LEVEL)
set input  $::env(FLOW_INPUT)
set stage  $::env(PATHS_STAGE)
set output $::env(FLOW_OUTPUT)
set count  1000

proc stop {detail} {
  puts "FAIL path classes of $::level: $detail"
  exit 1
}

# ---------------------------------------------------------------- inputs
if {$stage ni {placed routed}} { stop "PATHS_STAGE is $stage, not placed or routed" }
if {$level ni {eqi_port eqi_top}} { stop "no classes for level $level" }
set spef [file rootname $input].spef
set missing {}
if {![file exists $input]} { lappend missing $input }
if {$stage eq "routed" && ![file exists $spef]} { lappend missing $spef }
if {[info exists ::env(FLOW_BLOCK_VIEWS)] && ![file exists $::env(FLOW_BLOCK_VIEWS)_ss.lib]} {
  lappend missing $::env(FLOW_BLOCK_VIEWS)_ss.lib
}
if {[llength $missing]} { stop "missing [join $missing {, }]" }

# ---------------------------------------------------------------- design
# The slow corner alone. A placed database is timed with ideal clocks and
# estimated wires, a routed one with its tree and its own extraction.
set ::env(FLOW_CORNERS) ss
if {$stage eq "routed"} { set ::env(FLOW_CLOCKS_BUILT) 1 }
source [file join [file dirname [info script]] .. flow load.tcl]

if {$stage eq "routed"} {
  load_parasitics $spef
  source [file join [file dirname [info script]] unannotated.tcl]
  set unannotated [unannotated_drivers]
  set nets [llength [get_nets *]]
  if {$unannotated < 0 || 100.0 * $unannotated / $nets > 1.0} {
    stop "$unannotated of $nets nets' drivers without parasitics from $spef"
  }
} else {
  estimate_parasitics -placement
}

# ============================================================================
# Classes
# ============================================================================
# The first rule that matches gives the class. In the partition a path that
# starts on an input port or ends on an output port is charged to the port's
# budget (the ring's ports to the ring), whatever it passes, and any other
# path to the unit of its start register. The partition's own pipeline
# registers (in_*, rd_*, rdq_*, upd_*) belong to no unit, so their paths go
# by the unit of the end. An enqueue reaches the depth counters through the
# map's egress (send), so a path into u_depth from the UPD side is charged
# to the map.

set classes(eqi_port) {upd_loop sram_read queue_map dequeue port ring other}
set classes(eqi_top)  {port partition_out partition_in management other}

proc unit_class {name} {
  switch -glob -- $name {
    u_ring_node.*     { return ring }
    u_queue_map.*     { return queue_map }
    u_migrate.g_drain* -
    u_migrate.hold*   { return dequeue }
    u_hh_table.* -
    u_migrate.*       { return upd_loop }
    u_depth.* -
    u_reclaim.* -
    deq_*             { return dequeue }
  }
  return ""
}

proc partition_class {start end} {
  if {[string match fakeregfile* [dict get $start cell]]} { return sram_read }
  foreach point [list $start $end] {
    if {[dict get $point port]} {
      return [expr {[string match ring_* [dict get $point name]] ? "ring" : "port"}]
    }
  }
  set class [unit_class [dict get $start name]]
  if {$class ni {dequeue ring} && [string match u_depth.* [dict get $end name]]} { return queue_map }
  if {$class eq ""} { set class [unit_class [dict get $end name]] }
  return [expr {$class eq "" ? "other" : $class}]
}

# At the top a partition is one instance of eqi_port. A path between two
# partitions (the ring) has neither a top register at its end nor at its
# start, so it stays in other.
proc top_class {start end} {
  if {[dict get $start port] || [dict get $end port]} { return port }
  set from_partition [expr {[dict get $start cell] eq "eqi_port"}]
  set into_partition [expr {[dict get $end cell] eq "eqi_port"}]
  if {$from_partition && !$into_partition} { return partition_out }
  if {$into_partition && !$from_partition} { return partition_in }
  if {$from_partition && $into_partition} { return other }
  if {"mgmt_clk" in [list [dict get $start clock] [dict get $end clock]]} { return management }
  return other
}

# ============================================================================
# Path figures
# ============================================================================

proc point {pin clock} {
  set name [get_full_name $pin]
  set port [get_property $pin is_port]
  set cell ""
  if {!$port} { set cell [get_property [get_property $pin instance] ref_name] }
  return [dict create name $name port $port cell $cell clock $clock]
}

# Cell and wire delay of the data path in ps. The launch clock arrival is
# read at the clock pin behind the start, and an input port's arrival is
# its budget, so neither counts as data delay.
proc data_delay {path} {
  set points [get_property $path points]
  set first [get_property [lindex $points 0] arrival]
  set start [get_property $path startpoint]
  set launch 0.0
  if {[get_property $start is_port]} {
    set launch $first
  } else {
    set pins [[$path path] pins]
    set index [lsearch -exact [lmap pin $pins { get_full_name $pin }] [get_full_name $start]]
    if {$index >= 0 && $index + 1 < [llength $pins]} {
      set clock_pin [lindex $pins [expr {$index + 1}]]
      foreach edge {rise fall} {
        set value [get_property $clock_pin arrival_max_$edge]
        if {[string is double -strict $value] && $value <= $first + 0.001 && $value > $launch} { set launch $value }
      }
    }
  }

  set cell [expr {$first - $launch}]
  set wire 0.0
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
  return [list $cell $wire]
}

# ============================================================================
# Worst ends
# ============================================================================
# Each path group gives its own worst paths and an end can be in several,
# so the worst path of each end is kept and the list is cut after sorting.

set rows {}
set seen {}
foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} { continue }
  set end_pin [get_property $path endpoint]
  if {[dict exists $seen [get_full_name $end_pin]]} { continue }
  dict set seen [get_full_name $end_pin] 1

  set start [point [get_property $path startpoint] [get_name [get_property $path startpoint_clock]]]
  set end [point $end_pin [get_name [get_property $path endpoint_clock]]]
  set class [expr {$level eq "eqi_top" ? [top_class $start $end] : [partition_class $start $end]}]
  lappend rows [concat [list $slack $class [dict get $start name] [dict get $end name]] [data_delay $path]]
}
set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
if {![llength $rows]} { stop "no setup path in $input" }

set stream [open $output-ends.tsv w]
puts $stream [join {slack_ps class startpoint endpoint cell_ps wire_ps} \t]
foreach row $rows {
  lassign $row slack class start end cell wire
  puts $stream [join [list [format %.2f $slack] $class $start $end [format %.2f $cell] [format %.2f $wire]] \t]
}
close $stream

# ============================================================================
# Report
# ============================================================================

puts "path classes: $level $stage, [llength $rows] worst setup ends at SS"
puts "  database: $input"
puts "  wires:    [expr {$stage eq "routed" ? $spef : "estimated from placement"}]"
puts ""

set stream [open $output.tsv w]
puts $stream [join {class ends worst_slack_ps mean_slack_ps cell_share_pct wire_share_pct} \t]
puts [format "%-14s %6s %10s %10s %7s %7s" Class Ends "Worst, ps" "Mean, ps" "Cell %" "Wire %"]
foreach class [concat $classes($level) total] {
  set members [expr {$class eq "total" ? $rows : [lsearch -all -inline -exact -index 1 $rows $class]}]
  set size [llength $members]
  if {!$size} {
    puts [format "%-14s %6d %10s %10s %7s %7s" $class 0 - - - -]
    puts $stream [join [list $class 0 - - - -] \t]
    continue
  }
  set slacks [lmap row $members { lindex $row 0 }]
  set shares {}
  foreach row $members {
    lassign [lrange $row 4 5] cell wire
    if {$cell + $wire > 0} { lappend shares [expr {100.0 * $cell / ($cell + $wire)}] }
  }
  set worst [tcl::mathfunc::min {*}$slacks]
  set mean [expr {[tcl::mathop::+ {*}$slacks] / $size}]
  set cell_share [expr {[llength $shares] ? [tcl::mathop::+ {*}$shares] / [llength $shares] : 0.0}]
  set values [list [format %.1f $worst] [format %.1f $mean] [format %.1f $cell_share] [format %.1f [expr {100.0 - $cell_share}]]]
  puts [format "%-14s %6d %10s %10s %7s %7s" $class $size {*}$values]
  puts $stream [join [concat [list $class $size] $values] \t]
}
close $stream
puts "(cell and wire as the mean share of each end's data delay)"

# ---------------------------------------------------------------- unclassed ends
set others [lsearch -all -inline -exact -index 1 $rows other]
if {[llength $others]} {
  puts ""
  puts "[llength $others] ends in other, the worst:"
  foreach row [lrange $others 0 9] {
    lassign $row slack - start end
    puts [format "  %8.1f  %s -> %s" $slack $start $end]
  }
}

puts ""
puts "class table: $output.tsv"
puts "end list:    $output-ends.tsv"
puts "path classes of $level $stage: [llength $rows] ends, [llength $others] in other"
