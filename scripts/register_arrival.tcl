# ============================================================================
# register_arrival.tcl
# Clock arrival at the registers of one clock
# ============================================================================

# Arrival is midway between early and late, so the 5% derates cancel. Macros
# and clock gates are no sinks of the tree. The result maps each register's
# name, or with key pin its clock pin's name, to its arrival.
proc register_arrivals {clock {key cell}} {
  set arrival {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} continue
    set name [get_full_name [expr {$key eq "pin" ? $pin : $cell}]]
    dict set arrival $name [expr {($early + $late) / 2.0}]
  }
  return $arrival
}

# The least, mean and most of the arrivals in such a map
proc spread {times} {
  set values [dict values $times]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# The name in such a map whose arrival lies nearest the mean, the first by
# name among equals
proc nearest_to_mean {times} {
  lassign [spread $times] least mean most
  set nearest ""
  foreach name [lsort [dict keys $times]] {
    set gap [expr {abs([dict get $times $name] - $mean)}]
    if {$nearest eq "" || $gap < $nearest_gap} {
      set nearest $name
      set nearest_gap $gap
    }
  }
  return $nearest
}
