# ============================================================================
# report.tcl
# Timing, area and cell reports of a placed stage
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
set reports $::env(FLOW_REPORTS)
file mkdir $reports

estimate_parasitics -placement

# ---------------------------------------------------------------- timing
# Setup at SS, hold at SS and FF, all with ideal clocks until the tree.
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/setup_worst10.rpt
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 \
  -format end -digits 1 > $reports/setup_ends.rpt
foreach corner {ss ff} {
  report_checks -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1 \
    -format end -digits 1 > $reports/hold_ends_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
check_setup -verbose > $reports/check_setup.rpt

# ---------------------------------------------------------------- cells and area
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set count(all)   0
set count(slvt)  0
set count(flops) 0
set count(taps)  0
set area(cells)  0.0
set area(macros) 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set area(macros) [expr {$area(macros) + $size}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr count(taps)
    set area(cells) [expr {$area(cells) + $size}]
    continue
  }
  incr count(all)
  set area(cells) [expr {$area(cells) + $size}]
  if {[string match *_SL $name]} { incr count(slvt) }
  if {[regexp {^(SDF|DFF)} $name]} { incr count(flops) }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set die [$block getDieArea]

set summary [open $reports/summary.txt w]
puts $summary [format "%-22s %s" level $level]
puts $summary [format "%-22s %.3f x %.3f um" die [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary [format "%-22s %.1f um2" core_area $core_area]
puts $summary [format "%-22s %d" cells $count(all)]
puts $summary [format "%-22s %d" flops $count(flops)]
puts $summary [format "%-22s %d" taps $count(taps)]
puts $summary [format "%-22s %.1f %%" slvt_share [expr {100.0 * $count(slvt) / max(1, $count(all))}]]
puts $summary [format "%-22s %.1f um2" cell_area $area(cells)]
puts $summary [format "%-22s %.1f um2" macro_area $area(macros)]
puts $summary [format "%-22s %.1f %%" utilization [expr {100 * ($area(cells) + $area(macros)) / $core_area}]]
puts $summary [format "%-22s %.1f ps" setup_wns [worst_slack -max -corner ss]]
puts $summary [format "%-22s %.1f ps" setup_tns [total_negative_slack -max -corner ss]]
puts $summary [format "%-22s %.1f ps" hold_wns_ss [worst_slack -min -corner ss]]
puts $summary [format "%-22s %.1f ps" hold_wns_ff [worst_slack -min -corner ff]]
close $summary

report_cell_usage > $reports/cell_usage.rpt
report_design_area
puts [read [open $reports/summary.txt]]
