# ============================================================================
# eco_check.tcl
# Timing of the changed endpoints and the new signal
# ============================================================================
# Run on the released partition and on the ECO, on extracted wires. With
# ECO_MARGINS set, the ECO fails unless every new path keeps the routed
# repair's setup and hold margins.

source [file join [file dirname [info script]] .. flow load.tcl]
source $::env(ECO_PATCH)
load_parasitics extract

proc slack {kind corner args} {
  set path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 {*}$args]
  if {$path eq ""} { return "-" }
  return [format %.1f [get_property $path slack]]
}

set rows {}
foreach end $eco_endpoints {
  set pin [get_pins $end]
  lappend rows [list $end [slack max ss -to $pin] [slack min ss -to $pin] [slack min ff -to $pin]]
}
set signal [get_nets -quiet $eco_signal]
set signal_pins [get_pins -quiet -of_objects $signal -filter "direction == input"]
if {[llength $signal_pins]} {
  lappend rows [list "from $eco_signal" [slack max ss -through $signal_pins] [slack min ss -through $signal_pins] \
    [slack min ff -through $signal_pins]]
} else {
  lappend rows [list "from $eco_signal" - - -]
}

set file [open $output w]
puts $file [format "%-32s %10s %10s %10s" path setup_ss hold_ss hold_ff]
foreach row $rows { puts $file [format "%-32s %10s %10s %10s" {*}$row] }
close $file
puts [read [open $output]]

if {[info exists ::env(ECO_MARGINS)]} {
  set missed 0
  foreach row $rows {
    lassign $row name setup hold_ss hold_ff
    if {$setup eq "-" || $hold_ss eq "-" || $hold_ff eq "-"} { set missed 1; continue }
    if {$setup < $settings(eco_setup_margin) || min($hold_ss, $hold_ff) < $settings(eco_hold_margin)} { set missed 1 }
  }
  puts [format "eco: new paths %s the margins of %.0f ps setup and %.0f ps hold" \
    [expr {$missed ? "miss" : "keep"}] $settings(eco_setup_margin) $settings(eco_hold_margin)]
  if {$missed} { exit 1 }
}
