# ============================================================================
# flat_timing.tcl
# Flat timing of the top with its eight partitions
# ============================================================================

# Settings stay in one array, as the constraints set plain globals of their
# own (mode, name, clock and more) when they are read.
proc setting {key variable default} {
  set ::flat($key) [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
}
setting out             FLAT_OUT             build/own/flat
setting top             FLAT_TOP             build/signoff/eqi_top
setting port            FLAT_PORT            build/signoff/eqi_port
setting sdc             FLAT_SDC             constraints/eqi_top.sdc
setting clocks          FLAT_CLOCKS          propagated
setting unannotated_pct FLAT_UNANNOTATED_PCT 1.0
setting modes           FLAT_MODES           "func shift"
setting corners         FLAT_CORNERS         "SS FF"
setting arrival_ps      FLAT_ARRIVAL_PS      30.0
file mkdir $flat(out)

proc row {ok name detail} {
  puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  return $ok
}

# The SPEF of a corner, as sign-off names it (SS.spef) or in lower case
proc spef_of {folder corner} {
  foreach name [list $corner [string tolower $corner]] {
    set file [file join $folder parasitics $name.spef]
    if {[file exists $file]} { return $file }
  }
  return ""
}

# ============================================================================
# Sessions
# ============================================================================
# Each mode and corner is timed in a session of its own, started from here,
# so that only one corner's libraries are ever loaded.

if {![info exists ::env(FLAT_MODE)]} {
  puts "flat: $flat(top) with $flat(port) as every partition, $flat(sdc), $flat(clocks) clocks"
  if {![info exists ::env(FLAT_PNR)]} {
    row 0 sessions "FLAT_PNR does not name the timer's command"
    puts "FAIL flat timing"
    exit 1
  }

  set results {}
  set passed 1
  foreach mode $flat(modes) {
    foreach corner $flat(corners) {
      set session ${mode}_$corner
      set log $flat(out)/$session.log
      file delete $flat(out)/$session.tsv
      set started [clock seconds]
      set status [catch {
        exec env FLAT_MODE=$mode FLAT_CORNER=$corner SIGNOFF_MODE=$mode \
          {*}$::env(FLAT_PNR) [info script] > $log 2>@1
      }]
      set seconds [expr {[clock seconds] - $started}]
      if {![file exists $flat(out)/$session.tsv]} {
        row 0 session_$session "no results, exit $status after $seconds s, log $log"
        set stream [open $log]
        set lines [split [string trim [read $stream]] \n]
        close $stream
        set shown [lsearch -all -inline -regexp $lines {^(FAIL|Error|\[ERROR)}]
        foreach line [expr {[llength $shown] ? $shown : [lrange $lines end-4 end]}] { puts "       $line" }
        set passed 0
        continue
      }
      set figures [dict create seconds $seconds]
      set stream [open $flat(out)/$session.tsv]
      foreach line [split [string trim [read $stream]] \n] {
        dict set figures {*}[split $line \t]
      }
      close $stream
      dict set results $session $figures
      if {$status} { set passed 0 }
    }
  }

  # ---------------------------------------------------------------- table
  set format "%-6s %-6s %10s %12s %10s %12s %10s %10s %6s"
  puts ""
  puts [format $format Mode Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS" "Edge setup" "Edge hold" Time]
  puts [format $format "" "" ps ps ps ps ps ps s]
  dict for {session figures} $results {
    lassign [split $session _] mode corner
    puts [format "%-6s %-6s %10.1f %12.1f %10.1f %12.1f %10.1f %10.1f %6d" $mode $corner \
            [dict get $figures setup_wns] [dict get $figures setup_tns] \
            [dict get $figures hold_wns] [dict get $figures hold_tns] \
            [dict get $figures edge_setup] [dict get $figures edge_hold] [dict get $figures seconds]]
  }
  puts ""
  dict for {session figures} $results {
    if {[dict exists $figures reference]} {
      puts "reference register of the port budgets, $session: [dict get $figures reference]"
    }
  }
  puts ""
  dict for {session figures} $results {
    puts "worst path across a partition edge, $session"
    puts "  setup [dict get $figures edge_setup_path]"
    puts "  hold  [dict get $figures edge_hold_path]"
  }

  # ---------------------------------------------------------------- verdict
  puts ""
  dict for {session figures} $results {
    foreach key [lsort [dict keys $figures verdict_*]] {
      lassign [dict get $figures $key] ok detail
      if {![row $ok [string range $key 8 end] $detail]} { set passed 0 }
    }
  }
  puts ""
  set count [expr {[llength $flat(modes)] * [llength $flat(corners)]}]
  if {$passed} {
    puts "PASS flat timing, no negative slack in $count sessions"
    exit 0
  }
  puts "FAIL flat timing"
  exit 1
}

# ============================================================================
# One mode and corner
# ============================================================================

set flat(mode)    $::env(FLAT_MODE)
set flat(corner)  $::env(FLAT_CORNER)
set flat(session) $flat(mode)_$flat(corner)
source $::env(TECH_TCL)
set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- inputs
set netlists [list $flat(top)/layout/final.v $flat(port)/layout/final.v]
set flat(top_spef)  [spef_of $flat(top) $flat(corner)]
set flat(port_spef) [spef_of $flat(port) $flat(corner)]
set missing {}
foreach file [concat $netlists $flat(sdc)] {
  if {![file exists $file]} { lappend missing $file }
}
foreach folder [list $flat(top) $flat(port)] spef [list $flat(top_spef) $flat(port_spef)] {
  if {$spef eq ""} { lappend missing $folder/parasitics/$flat(corner).spef }
}
set library_corner [string tolower $flat(corner)]
if {![info exists tech(lib,$library_corner)]} { lappend missing "libraries of corner $flat(corner)" }
if {[llength $missing]} {
  row 0 inputs_$flat(session) "missing: [join $missing {, }]"
  exit 1
}

# ---------------------------------------------------------------- design
# Linked from Liberty alone, as timing needs no LEF
foreach lib [concat $tech(lib,$library_corner) $tech(macro_lib)] { read_liberty $lib }
foreach netlist $netlists { read_verilog $netlist }
link_design eqi_top

set flat(partitions) [get_cells -filter "ref_name == eqi_port" *]
set empty {}
foreach partition $flat(partitions) {
  if {![get_property $partition is_hierarchical]} { lappend empty [get_full_name $partition] }
}
if {[llength $flat(partitions)] != 8 || [llength $empty]} {
  row 0 link_$flat(session) "[llength $flat(partitions)] partitions, [llength $empty] without a netlist: $empty"
  exit 1
}

# ---------------------------------------------------------------- parasitics
read_spef $flat(top_spef)
foreach partition $flat(partitions) {
  read_spef -path [get_full_name $partition] $flat(port_spef)
}

set flat(figures) [dict create]
proc figure {key value} { dict set ::flat(figures) $key $value }

# ---------------------------------------------------------------- constraints
# Port budgets count from the mean core_clk arrival at the top's own
# registers (Integration Notes, section 4). The constraints' helper would
# count the partitions' registers as well, so the clocks are first read
# without port references, the top's register nearest that mean is found
# on the built tree, and the constraints are read again naming it.
source [file join [file dirname [info script]] register_arrival.tcl]
set ::SIGNOFF_MODE $flat(mode)
set ::clock_tree_built 0
read_sdc $flat(sdc)
if {$flat(clocks) eq "propagated"} {
  set_propagated_clock [all_clocks]
  set top_arrival [dict filter [register_arrivals core_clk pin] script {name time} {
    expr {![string match u_port*/* $name]}
  }]
  if {![dict size $top_arrival]} {
    row 0 reference_$flat(session) "no core_clk register of the top has an arrival"
    exit 1
  }
  set reference [nearest_to_mean $top_arrival]
  set ::port_reference [get_pins $reference]
  lassign [spread $top_arrival] least mean most
  figure reference [format "%s, %.1f ps, mean of the top's %d registers %.1f ps" \
    $reference [dict get $top_arrival $reference] [dict size $top_arrival] $mean]

  # Registers tied near the mean can launch a few ps apart, as their early
  # and late arrivals spread differently. The register that the top's own
  # sign-off took in this mode and corner must launch within 0.5 ps of this
  # one, early and late.
  set effective [file join $flat(top) timing $flat(mode) $flat(corner) effective.sdc]
  set signoff_reference ""
  if {[file exists $effective]} {
    set stream [open $effective]
    regexp {clock \[get_clocks \{core_clk\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} [read $stream] -> signoff_reference
    close $stream
  }
  if {$signoff_reference eq ""} {
    figure verdict_reference_$flat(session) [list 0 "no core_clk reference pin in $effective"]
  } else {
    set gaps {}
    foreach side {min max} {
      set ours   [get_property [get_pins $reference] arrival_${side}_rise]
      set theirs [get_property [get_pins $signoff_reference] arrival_${side}_rise]
      lappend gaps [expr {$ours - $theirs}]
    }
    lassign $gaps early late
    figure verdict_reference_$flat(session) [list [expr {abs($early) <= 0.5 && abs($late) <= 0.5}] \
      [format "%s against sign-off's %s: early %+.2f ps, late %+.2f ps, at most 0.5" \
        $reference $signoff_reference $early $late]]
  }
  set ::clock_tree_built 1
  read_sdc $flat(sdc)
  set_propagated_clock [all_clocks]
}

# The register file has only a typical view. Its 10% derate stands in the
# partition's constraints, which a flat run does not read.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ============================================================================
# Timing
# ============================================================================

set prefix $flat(out)/$flat(session)

# ---------------------------------------------------------------- annotation
source [file join [file dirname [info script]] unannotated.tcl]
set unannotated [unannotated_drivers]
set nets [llength [get_nets -hierarchical *]]
set share [expr {100.0 * $unannotated / $nets}]
report_parasitic_annotation -report_unannotated > ${prefix}_unannotated.rpt
figure verdict_parasitics_$flat(session) [list [expr {$unannotated >= 0 && $share <= $flat(unannotated_pct)}] \
  [format "%d of %d nets' drivers without parasitics (%.2f%%), at most %.2f%%" $unannotated $nets $share $flat(unannotated_pct)]]

# ---------------------------------------------------------------- slack
foreach {check side} {setup max hold min} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  figure ${check}_wns $wns
  figure ${check}_tns $tns
  figure verdict_${check}_$flat(session) [list [expr {$wns >= 0}] \
    [format "WNS %.1f ps, TNS %.1f ps, %d endpoints failing" $wns $tns [sta::endpoint_violation_count $side]]]
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > ${prefix}_$check.rpt
}

# ---------------------------------------------------------------- clock arrival
# The mean of early and late arrival, so the derates cancel, at the top's own
# core_clk registers and at those inside the partitions. Port budgets count
# from the first, and the partitions' pins are meant to be driven early enough
# that both are one arrival. Judged at SS in function, reported everywhere.
if {$flat(clocks) eq "propagated"} {
  set arrival [register_arrivals core_clk]
  set sides [dict create \
    top  [dict filter $arrival script {name time} { expr {![string match u_port*/* $name]} }] \
    port [dict filter $arrival script {name time} { string match u_port*/* $name }]]
  set found 1
  foreach side {top port} {
    set times [dict get $sides $side]
    figure arrival_${side}_count [dict size $times]
    if {![dict size $times]} {
      figure arrival_$side none
      set found 0
      continue
    }
    lassign [spread $times] least mean most
    set summary($side) [list $mean [dict size $times] $least $most]
    figure arrival_$side $mean
    figure arrival_${side}_least $least
    figure arrival_${side}_most  $most
  }
  if {$flat(session) eq "func_SS"} {
    if {!$found} {
      figure verdict_arrival_$flat(session) [list 0 "no core_clk register with an arrival on one side"]
    } else {
      lassign $summary(top)  top_mean  top_count  top_least  top_most
      lassign $summary(port) port_mean port_count port_least port_most
      set difference [expr {$port_mean - $top_mean}]
      figure verdict_arrival_$flat(session) [list [expr {abs($difference) <= $flat(arrival_ps)}] \
        [format "mean core_clk arrival %.1f ps at the top's %d registers (%.1f to %.1f), %.1f ps at the partitions' %d (%.1f to %.1f), %+.1f ps apart, at most %.1f" \
          $top_mean $top_count $top_least $top_most $port_mean $port_count $port_least $port_most \
          $difference $flat(arrival_ps)]]
    }
  }
}

# ---------------------------------------------------------------- partition edges
set edges [get_pins -of_objects $flat(partitions)]
foreach {check side} {setup max hold min} {
  report_checks -path_delay $side -through $edges -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > ${prefix}_edge_$check.rpt
  set ends [find_timing_paths -path_delay $side -through $edges -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    figure edge_$check 0.0
    figure edge_${check}_path "none"
    figure verdict_edge_$flat(session) [list 0 "no path crosses a partition edge"]
    continue
  }
  set worst [lindex $ends 0]
  set slack [sta::time_sta_ui [$worst slack]]
  figure edge_$check $slack
  figure edge_${check}_path [format "%.1f ps from %s to %s" $slack \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

# ---------------------------------------------------------------- results
set stream [open $flat(out)/$flat(session).tsv w]
dict for {key value} $flat(figures) { puts $stream "$key\t$value" }
close $stream

set passed 1
dict for {key value} $flat(figures) {
  if {![string match verdict_* $key]} continue
  lassign $value ok detail
  if {![row $ok [string range $key 8 end] $detail]} { set passed 0 }
}
exit [expr {!$passed}]
