# ============================================================================
# net_timing.tcl
# Setup slack and arrival of every driven net
# ============================================================================
# The ECO places the new logic where the routed design has time for it, so
# the cone finder reads each net's worst setup slack and latest arrival at
# its driver, on the routed wires.

source [file join [file dirname [info script]] .. flow load.tcl]
read_spef $::env(ECO_SPEF)

set file [open $output w]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "output"} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set slack [get_property $pin slack_max]
  set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  puts $file "[get_full_name $net]\t$slack\t$arrival"
}
close $file
