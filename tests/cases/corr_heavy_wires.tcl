# ============================================================================
# corr_heavy_wires.tcl
# Bad parasitics: global routes with four times their capacitance
# ============================================================================

source [file join [file dirname [info script]] .. .. flow load.tcl]
set_propagated_clock [all_clocks]
clock_tree_synthesis -buf_list $tech(clock_cells) -sink_clustering_enable -sink_clustering_size 24
detailed_placement
global_route -allow_congestion
write_db $output.odb
estimate_parasitics -global_routing -spef_file $output.good.spef

# Ground and coupling capacitances of every net, in its *CAP section
set source [open $output.good.spef]
set target [open $output.spef w]
set scaled 0
set inside 0
while {[gets $source line] >= 0} {
  if {[string match {\*CAP*} $line]} {
    set inside 1
  } elseif {[string match {\**} $line]} {
    set inside 0
  } elseif {$inside && [regexp {^(.*\s)(\S+)$} $line -> head value] && [string is double -strict $value]} {
    set line "$head[expr {4.0 * $value}]"
    incr scaled
  }
  puts $target $line
}
close $source
close $target
if {!$scaled} { error "corr_heavy_wires: no capacitance found in $output.good.spef" }
puts "case: $scaled capacitances made four times larger"
