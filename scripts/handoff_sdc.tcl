# ============================================================================
# handoff_sdc.tcl
# Stand-alone constraints of one level, mode and corner
# ============================================================================

source $::env(TECH_TCL)
set_thread_count $::env(THREADS)

set level   $::env(HANDOFF_LEVEL)
set mode    $::env(HANDOFF_MODE)
set corner  $::env(HANDOFF_CORNER)
set sdc     $::env(HANDOFF_CONSTRAINTS)
set output  $::env(HANDOFF_OUT)
set views   [expr {[info exists ::env(HANDOFF_BLOCK_VIEWS)] ? $::env(HANDOFF_BLOCK_VIEWS) : ""}]

foreach file [list $::env(HANDOFF_DB) $::env(HANDOFF_SPEF) $sdc] {
  if {![file exists $file]} { error "handoff_sdc: missing $file" }
}

# ---------------------------------------------------------------- design
# Parasitics go in ahead of the constraints, as the reference register of
# the port budgets is chosen when they are read.
set libs [concat $tech(lib,$corner) $tech(macro_lib)]
if {$views ne ""} { lappend libs ${views}_$corner.lib }
foreach lib $libs { read_liberty $lib }
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# The constraint writer drops derates on library cells (the register file's
# 10%), so every set_timing_derate is recorded as it is read and written
# out again in full.
set derates {}
rename set_timing_derate handoff_set_timing_derate
proc set_timing_derate {args} {
  lappend ::derates $args
  uplevel 1 [list handoff_set_timing_derate {*}$args]
}

set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $sdc
set_propagated_clock [all_clocks]

rename set_timing_derate {}
rename handoff_set_timing_derate set_timing_derate

proc object_words {object} {
  if {![regexp {_p_(\w+)$} $object -> type]} { return [list $object] }
  switch $type {
    LibertyCell { return "\[get_lib_cells {*/[get_name $object]}\]" }
    Instance    { return "\[get_cells {[get_full_name $object]}\]" }
    Net         { return "\[get_nets {[get_full_name $object]}\]" }
    Pin         { return "\[get_pins {[get_full_name $object]}\]" }
    default     { error "handoff_sdc: a derate on a $type object" }
  }
}
set derate_lines {}
foreach call $derates {
  set words {}
  foreach word $call {
    if {[regexp {^_[0-9a-f]+_p_\w+} $word]} {
      lappend words {*}[lmap object $word { object_words $object }]
    } else {
      lappend words $word
    }
  }
  lappend derate_lines "set_timing_derate [join $words { }]"
}

set resolved [file rootname $output]_resolved.sdc
file mkdir [file dirname $output]
write_sdc $resolved

# ============================================================================
# Port delays
# ============================================================================
# An input delay with a reference pin starts from that pin's clock arrival,
# late for -max and early for -min, and carries no reconvergence credit. An
# output delay ends at the pin's early arrival for -max and its late one for
# -min, less the credit that the launching register shares with the pin's
# clock path. Written against the clock alone, both are folded into the value.

proc arrival {pin side} {
  set time [get_property [get_pins $pin] arrival_${side}_rise]
  if {![string is double -strict $time]} { error "handoff_sdc: no clock arrival at $pin" }
  return $time
}

# Reconvergence credit of each output port, in ps, with the sign it takes in
# the required time (negative for hold). Where several registers drive a
# port, their credits differ, so the credit is the one that keeps the port's
# worst slack: the slack with the credit less the slack without it.
proc port_slacks {} {
  set slacks {}
  foreach port [all_outputs] {
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {[string is double -strict $slack] && abs($slack) < 1e20} { dict set slacks [get_full_name $port],$side $slack }
    }
  }
  return $slacks
}
set crpr [sta::crpr_enabled]
set with_credit [port_slacks]
sta::set_crpr_enabled 0
set without_credit [port_slacks]
sta::set_crpr_enabled $crpr

proc credit {port side} {
  set key $port,$side
  if {![dict exists $::with_credit $key] || ![dict exists $::without_credit $key]} { return 0.0 }
  set credit [expr {[dict get $::with_credit $key] - [dict get $::without_credit $key]}]
  return [expr {$side eq "max" ? $credit : -$credit}]
}

set pattern {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$}
set lines {}
set references {}
set credits {}
set output_clocks {}
set stream [open $resolved]
foreach line [split [read $stream] \n] {
  if {[string match #* $line] || $line eq ""} continue
  if {[string match set_timing_derate* $line]} continue
  if {![regexp $pattern $line -> command kind value options pin ports]} {
    if {[string match *-reference_pin* $line]} { error "handoff_sdc: unparsed line: $line" }
    lappend lines $line
    continue
  }
  if {![regexp -- {-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock]} {
    error "handoff_sdc: no clock in: $line"
  }
  if {[string match *-clock_fall* $options]} { error "handoff_sdc: falling reference edge in: $line" }
  # A delay equal at -min and -max comes as one line without either.
  set sides [lmap side {max min} { expr {[string match "*-$side*" $options] ? $side : [continue]} }]
  if {![llength $sides]} {
    set sides {max min}
    set options "-%s $options"
  } elseif {[llength $sides] == 1} {
    set options [string map [list "-[lindex $sides 0]" -%s] $options]
  } else {
    error "handoff_sdc: both -min and -max in: $line"
  }

  if {$kind eq "output"} {
    foreach port $ports {
      if {[dict exists $output_clocks $port] && [dict get $output_clocks $port] ne $clock} {
        error "handoff_sdc: output $port has delays of two clocks"
      }
      dict set output_clocks $port $clock
    }
  }

  foreach side $sides {
    set other [expr {$side eq "max" ? "min" : "max"}]
    dict set references $pin [list [arrival $pin min] [arrival $pin max]]
    foreach port $ports {
      if {$kind eq "input"} {
        set delay [expr {$value + [arrival $pin $side]}]
      } else {
        set shared [credit $port $side]
        dict set credits $port,$side $shared
        set delay [expr {$value - [arrival $pin $other] - $shared}]
      }
      lappend lines [format "%s %.4f [format $options $side] \[get_ports {%s}\]" $command $delay $port]
    }
  }
}
close $stream
file delete $resolved

# ---------------------------------------------------------------- file
set stream [open $output w]
puts $stream "# [file tail $output]"
puts $stream "# Constraints of $level in mode $mode at corner [string toupper $corner], for its routed netlist"
puts $stream "#"
puts $stream "# Port delays count from the clock's edge at its port, with no clock latency."
puts $stream "# Each holds the budget of constraints/$level.sdc and, at this corner, the"
puts $stream "# clock arrival of the register that the budget counts from:"
dict for {pin times} $references {
  puts $stream [format "#   %s  early %.3f ps, late %.3f ps" $pin {*}$times]
}
puts $stream "# Input delays take the late arrival for -max and the early one for -min."
puts $stream "# Output delays take the early arrival for -max and the late one for -min,"
set shared [lsort -real -unique [lmap value [dict values $credits] { expr {abs($value)} }]]
if {[llength $shared]} {
  puts $stream [format "# less the clock reconvergence credit of the port's worst path (%.3f to %.3f ps)." \
                  [lindex $shared 0] [lindex $shared end]]
} else {
  puts $stream "# with no output delay to resolve."
}
puts $stream ""
puts $stream [join [concat $lines $derate_lines] \n]
close $stream

puts [format "handoff_sdc: %s, %d lines, %d reference registers, %d output credits" \
        $output [llength $lines] [dict size $references] [dict size $credits]]
