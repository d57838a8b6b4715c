# ============================================================================
# handoff_timing.tcl
# Hand-off constraints against the project's, slack for slack
# ============================================================================

proc setting {key variable default} {
  set ::check($key) [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
}
setting views         HANDOFF_DIR          build/handoff
setting out           HANDOFF_CHECK_OUT    build/handoff/check
setting levels        HANDOFF_LEVELS       "eqi_port eqi_top"
setting modes         HANDOFF_MODES        "func shift"
setting corners       HANDOFF_CORNERS      "ss ff"
setting tolerance_ps  HANDOFF_TOLERANCE_PS 1.0
file mkdir $check(out)

proc row {ok name detail} {
  puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  return $ok
}

# Hand-off files of a level, as the hand-off names them
proc netlist_of {level} { return $::check(views)/$level/$level.v }
proc spef_of {level}    { return $::check(views)/$level/$level.spef }
proc sdc_of {level mode corner} { return $::check(views)/$level/${level}_${mode}_$corner.sdc }
proc port_view_of {corner} { return $::check(views)/eqi_port/eqi_port_$corner.lib }

# ============================================================================
# Sessions
# ============================================================================
# Each level, mode and corner is timed twice, each time in a session of its
# own: once with constraints/LEVEL.sdc and once with the hand-off file,
# which must not need the sign-off's helper.

if {![info exists ::env(HANDOFF_SIDE)]} {
  if {![info exists ::env(HANDOFF_PNR)]} {
    row 0 sessions "HANDOFF_PNR does not name the timer's command"
    puts "FAIL hand-off timing"
    exit 1
  }

  proc read_figures {file} {
    set figures [dict create]
    set stream [open $file]
    foreach line [split [string trim [read $stream]] \n] { dict set figures {*}[split $line \t] }
    close $stream
    return $figures
  }

  proc differs {a b tolerance} {
    if {[string is double -strict $a] && [string is double -strict $b]} {
      return [expr {abs($a - $b) > $tolerance}]
    }
    return [expr {$a ne $b}]
  }

  set passed 1
  set results {}
  foreach level $check(levels) {
    foreach mode $check(modes) {
      foreach corner $check(corners) {
        set session ${level}_${mode}_$corner
        set figures {}
        foreach side {constraints handoff} {
          set base $check(out)/${session}_$side
          file delete $base.tsv
          set status [catch {
            exec env HANDOFF_SIDE=$side HANDOFF_LEVEL=$level HANDOFF_MODE=$mode HANDOFF_CORNER=$corner \
              SIGNOFF_MODE=$mode {*}$::env(HANDOFF_PNR) [info script] > $base.log 2>@1
          }]
          if {$status || ![file exists $base.tsv]} {
            set stream [open $base.log]
            set lines [split [string trim [read $stream]] \n]
            close $stream
            set shown [lsearch -all -inline -regexp $lines {^(FAIL|Error|\[ERROR)}]
            row 0 $session "$side session failed, log $base.log"
            foreach line [expr {[llength $shown] ? $shown : [lrange $lines end-4 end]}] { puts "       $line" }
            set figures {}
            break
          }
          lappend figures [read_figures $base.tsv]
        }
        if {[llength $figures] != 2} {
          set passed 0
          continue
        }
        lassign $figures reference handoff

        # ---------------------------------------------------------------- comparison
        set problems {}
        foreach key {setup_wns hold_wns setup_tns hold_tns} {
          set a [dict get $reference $key]
          set b [dict get $handoff $key]
          if {[differs $a $b $check(tolerance_ps)]} { lappend problems "$key $a against $b" }
        }
        set ports 0
        set worst 0.0
        set worst_port none
        dict for {key a} $reference {
          if {![string match port_* $key]} continue
          incr ports
          if {![dict exists $handoff $key]} { lappend problems "$key missing"; continue }
          set b [dict get $handoff $key]
          if {[differs $a $b $check(tolerance_ps)]} { lappend problems "$key $a against $b" }
          if {[string is double -strict $a] && [string is double -strict $b] && abs($a - $b) > $worst} {
            set worst [expr {abs($a - $b)}]
            set worst_port [string range $key 5 end]
          }
        }
        dict for {key b} $handoff {
          if {[string match port_* $key] && ![dict exists $reference $key]} { lappend problems "$key only in the hand-off" }
        }
        if {$ports == 0} { lappend problems "no port slack read" }
        dict set results $session [list $reference $handoff $ports $worst $worst_port]

        set detail [format "setup %.3f/%.3f ps, hold %.3f/%.3f ps, %d port slacks, largest difference %.3f ps (%s)" \
          [dict get $reference setup_wns] [dict get $handoff setup_wns] \
          [dict get $reference hold_wns] [dict get $handoff hold_wns] $ports $worst $worst_port]
        if {![row [expr {![llength $problems]}] $session $detail]} {
          set passed 0
          foreach problem [lrange $problems 0 9] { puts "       $problem" }
          if {[llength $problems] > 10} { puts "       and [expr {[llength $problems] - 10}] more" }
        }
      }
    }
  }

  # ---------------------------------------------------------------- table
  set format "%-22s %11s %11s %11s %11s %6s %9s"
  puts ""
  puts [format $format Session "Setup ref" "Setup h/o" "Hold ref" "Hold h/o" Ports "Port diff"]
  puts [format $format "" ps ps ps ps "" ps]
  dict for {session values} $results {
    lassign $values reference handoff ports worst
    puts [format "%-22s %11.3f %11.3f %11.3f %11.3f %6d %9.3f" $session \
            [dict get $reference setup_wns] [dict get $handoff setup_wns] \
            [dict get $reference hold_wns] [dict get $handoff hold_wns] $ports $worst]
  }
  puts ""
  set count [expr {[llength $check(levels)] * [llength $check(modes)] * [llength $check(corners)]}]
  if {$passed && [dict size $results] == $count} {
    puts "PASS hand-off timing, $count sessions within $check(tolerance_ps) ps"
    exit 0
  }
  puts "FAIL hand-off timing"
  exit 1
}

# ============================================================================
# One side of one session
# ============================================================================

set side    $::env(HANDOFF_SIDE)
set level   $::env(HANDOFF_LEVEL)
set mode    $::env(HANDOFF_MODE)
set corner  $::env(HANDOFF_CORNER)
set session ${level}_${mode}_$corner
source $::env(TECH_TCL)
set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- inputs
set sdc [expr {$side eq "constraints" ? "constraints/$level.sdc" : [sdc_of $level $mode $corner]}]
set files [list [netlist_of $level] [spef_of $level] $sdc]
if {$level ne "eqi_port"} { lappend files [port_view_of $corner] }
set missing [lmap file $files { expr {[file exists $file] ? [continue] : $file} }]
if {![info exists tech(lib,$corner)]} { lappend missing "libraries of corner $corner" }
if {[llength $missing]} {
  row 0 inputs_$session "missing: [join $missing {, }]"
  exit 1
}

if {$side eq "handoff"} {
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  if {[regexp -line {^\s*(source|at_mean_arrival|mean_clock_arrival)\M.*$} $text line]} {
    row 0 alone_$session "$sdc is not stand-alone: $line"
    exit 1
  }
}

# ---------------------------------------------------------------- design
# The top links each partition to its timing view.
set libs [concat $tech(lib,$corner) $tech(macro_lib)]
if {$level ne "eqi_port"} { lappend libs [port_view_of $corner] }
foreach lib $libs { read_liberty $lib }
read_verilog [netlist_of $level]
link_design $level
read_spef [spef_of $level]

if {$side eq "constraints"} {
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $mode
  read_sdc $sdc
  set_propagated_clock [all_clocks]
} else {
  read_sdc $sdc
  if {[llength [info procs at_mean_arrival]]} {
    row 0 alone_$session "reading $sdc defined the sign-off's helper"
    exit 1
  }
}

# ---------------------------------------------------------------- figures
set figures [dict create]
foreach {check_name path_side} {setup max hold min} {
  dict set figures ${check_name}_wns [format %.4f [worst_slack -$path_side]]
  dict set figures ${check_name}_tns [format %.4f [total_negative_slack -$path_side]]
}

# Worst slack through each port, setup and hold; clock ports carry none.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  foreach path_side {max min} {
    set slack [get_property $port slack_$path_side]
    set slack [expr {[string is double -strict $slack] && abs($slack) < 1e20 ? [format %.4f $slack] : "unconstrained"}]
    dict set figures port_$path_side:$name $slack
  }
}

set stream [open $check(out)/${session}_$side.tsv w]
dict for {key value} $figures { puts $stream "$key\t$value" }
close $stream
puts "$session $side: setup [dict get $figures setup_wns] ps, hold [dict get $figures hold_wns] ps"
exit 0
