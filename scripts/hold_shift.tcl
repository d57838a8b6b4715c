# ============================================================================
# hold_shift.tcl
# Hold slack of the routed repair against sign-off's
# ============================================================================

# Settings stay in one array, as the constraints set plain globals of their
# own when they are read.
proc setting {key variable default} {
  set ::shift($key) [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
}
setting out      SHIFT_OUT      build/own/hold_shift
setting signoff  SHIFT_SIGNOFF  build/signoff/eqi_top
setting corners  SHIFT_CORNERS  "ff ss"
setting margin   SHIFT_MARGIN   ""
setting window   SHIFT_WINDOW   50.0
file mkdir $shift(out)

proc row {ok name detail} {
  puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  return $ok
}

# ============================================================================
# Sessions
# ============================================================================
# For each corner, one session reads the routed repair's database with the
# flow's own extraction, as the repair last timed it, and one reads
# sign-off's netlist and parasitics of the same layout. Both take the
# constraints after the wires.

if {![info exists ::env(SHIFT_SIDE)]} {
  set level $::env(FLOW_LEVEL)
  source $::env(TECH_TCL)
  source [file join [file dirname [info script]] .. flow $level settings.tcl]
  if {$shift(margin) eq ""} { set shift(margin) $settings(eco_hold_margin) }
  puts "hold shift: $::env(FLOW_INPUT) against $shift(signoff), ends of sign-off's netlist under $shift(window) ps of hold slack"
  if {![info exists ::env(SHIFT_PNR)]} {
    row 0 sessions "SHIFT_PNR does not name the timer's command"
    puts "FAIL hold shift"
    exit 1
  }

  set passed 1
  set table {}
  set cells {}
  foreach corner $shift(corners) {
    set slack [dict create]
    foreach side {repair signoff} {
      set log $shift(out)/${side}_$corner.log
      set tsv $shift(out)/${side}_$corner.tsv
      file delete $tsv
      set status [catch {
        exec env SHIFT_SIDE=$side FLOW_CORNERS=$corner FLOW_CLOCKS_BUILT=1 \
          FLOW_OUTPUT=$shift(out)/${side}_$corner {*}$::env(SHIFT_PNR) [info script] > $log 2>@1
      }]
      if {$status || ![file exists $tsv]} {
        row 0 session_${side}_$corner "no results, exit $status, log $log"
        set passed 0
        continue
      }
      set stream [open $tsv]
      set lines [split [string trim [read $stream]] \n]
      close $stream
      dict set cells $side [lindex [split [lindex $lines 0] \t] 1]
      foreach line [lrange $lines 1 end] {
        lassign [split $line \t] end value
        dict set slack $side $end $value
      }
    }
    if {![dict exists $slack repair] || ![dict exists $slack signoff]} continue

    # Both sessions must read one layout.
    if {[dict get $cells repair] != [dict get $cells signoff]} {
      row 0 layout_$corner "[dict get $cells repair] cells in the repair's database, [dict get $cells signoff] in sign-off's netlist"
      set passed 0
      continue
    }

    # ---------------------------------------------------------------- shift
    # Positive where the repair read an end better than sign-off does. Only
    # ends that sign-off reads under the window count: the margin protects
    # ends near zero, and ends far above it (the management stream's, with
    # hundreds of ps) move with their own reference register.
    set shifts {}
    set missing 0
    dict for {end value} [dict get $slack signoff] {
      if {![dict exists $slack repair $end]} { incr missing; continue }
      lappend shifts [list $end [expr {[dict get $slack repair $end] - $value}] $value]
    }
    if {![llength $shifts] || $missing} {
      row 0 ends_$corner "[llength $shifts] ends found in both sessions, $missing of sign-off's not in the repair's"
      set passed 0
      continue
    }
    set values [lsort -real [lmap item $shifts { lindex $item 1 }]]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set p99  [lindex $values [expr {int(ceil(0.99 * [llength $values])) - 1}]]
    set most [lindex $values end]
    set worst [lindex [lsort -real -index 1 $shifts] end]
    set least_slack [tcl::mathfunc::min {*}[lmap item $shifts { lindex $item 2 }]]
    lappend table [list $corner [llength $values] $mean $p99 $most [lindex $worst 0] $least_slack]
    if {![row [expr {$most <= $shift(margin)}] shift_$corner \
            [format "largest shift %.1f ps (mean %.1f, p99 %.1f) over %d ends, at most the repair's margin of %.1f ps" \
               $most $mean $p99 [llength $values] $shift(margin)]]} {
      set passed 0
    }
  }

  # ---------------------------------------------------------------- table
  set stream [open $shift(out)/shift.txt w]
  set format "%-6s %6s %8s %8s %8s %12s  %s"
  foreach out [list stdout $stream] {
    puts $out ""
    puts $out [format $format Corner Ends "Mean" "p99" "Largest" "Worst slack" "End of the largest shift"]
    puts $out [format $format "" "" ps ps ps ps ""]
    foreach line $table {
      lassign $line corner ends mean p99 most end least
      puts $out [format "%-6s %6d %8.1f %8.1f %8.1f %12.1f  %s" $corner $ends $mean $p99 $most $least $end]
    }
  }
  close $stream
  puts ""
  if {$passed} {
    puts "PASS hold shift"
    exit 0
  }
  puts "FAIL hold shift"
  exit 1
}

# ============================================================================
# One side and corner
# ============================================================================

set side   $::env(SHIFT_SIDE)
set corner $::env(FLOW_CORNERS)
set ::clock_tree_built 1

if {$side eq "repair"} {
  source [file join [file dirname [info script]] .. flow load.tcl]
  load_parasitics extract
} else {
  source $::env(TECH_TCL)
  set_thread_count $::env(THREADS)
  set libs [concat $tech(lib,$corner) $tech(macro_lib)]
  if {[info exists ::env(FLOW_BLOCK_VIEWS)]} { lappend libs $::env(FLOW_BLOCK_VIEWS)_$corner.lib }
  foreach lib $libs { read_liberty $lib }
  read_verilog $shift(signoff)/layout/final.v
  link_design $::env(FLOW_LEVEL)
  read_spef $shift(signoff)/parasitics/[string toupper $corner].spef
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- worst ends
# Sign-off's session names the ends under the window; the repair's gives
# its slack at each, up to 1 ns.
set slack_max [expr {$side eq "signoff" ? $shift(window) : 1000}]
set stream [open $::env(FLOW_OUTPUT).tsv.new w]
puts $stream "cells\t[llength [get_cells -filter {ref_name !~ FILLER* && ref_name !~ TAPCELL* && ref_name !~ DECAP*} *]]"
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack \
                -slack_max $slack_max] {
  puts $stream "[get_full_name [get_property $path endpoint]]\t[get_property $path slack]"
}
close $stream
file rename -force $::env(FLOW_OUTPUT).tsv.new $::env(FLOW_OUTPUT).tsv
exit 0
