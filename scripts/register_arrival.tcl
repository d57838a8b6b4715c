# ============================================================================
# register_arrival.tcl
# Clock arrival at the registers of one clock
# ============================================================================

# Arrival is midway between early and late, so the 5% derates cancel. Macros
# and clock gates are no sinks of the tree. The result maps each register's
# name to its arrival.
proc register_arrivals {clock} {
  set arrival {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} continue
    dict set arrival [get_full_name $cell] [expr {($early + $late) / 2.0}]
  }
  return $arrival
}

# The least, mean and most of the arrivals in such a map
proc spread {times} {
  set values [dict values $times]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}
