# ============================================================================
# final.tcl
# Extraction, final reports and hand-off netlist
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
set reports [file join [file dirname $output] reports]
file mkdir $reports

# The database and DEF are written before extraction.
write_db  $output.odb
write_def $output.def
write_verilog $output.v
write_verilog -include_pwr_gnd $output.pg.v

# ---------------------------------------------------------------- extraction
load_parasitics extract
write_spef $output.spef

# ---------------------------------------------------------------- timing
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/final_setup_worst10.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/final_hold_worst10.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_skew > $reports/final_skew.rpt

set summary [open $reports/final.txt w]
foreach corner $corners {
  puts $summary [format "%-22s %.1f ps" setup_wns_$corner [worst_slack -max -corner $corner]]
  puts $summary [format "%-22s %.1f ps" setup_tns_$corner [total_negative_slack -max -corner $corner]]
  puts $summary [format "%-22s %.1f ps" hold_wns_$corner [worst_slack -min -corner $corner]]
}
close $summary
puts [read [open $reports/final.txt]]
