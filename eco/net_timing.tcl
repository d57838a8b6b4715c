# ============================================================================
# net_timing.tcl
# Setup and hold timing of every driven net
# ============================================================================
# The cone finder ranks the points of change by the setup slack that they
# keep and, among points with enough, by the delay after them, so it reads
# each net's worst slacks and arrivals at its driver on the extracted wires.

source [file join [file dirname [info script]] .. flow load.tcl]
load_parasitics extract

set file [open $output w]
set skipped 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "output"} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} continue
  if {[catch {
    set slack [get_property $pin slack_max]
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set hold_slack [get_property $pin slack_min]
    set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
  } message]} {
    if {[incr skipped] <= 5} { puts "net_timing: [get_full_name $pin]: $message" }
    continue
  }
  puts $file "[get_full_name $net]\t$slack\t$arrival\t$hold_slack\t$early"
}
close $file
puts "net_timing: $skipped driver pins without timing"
