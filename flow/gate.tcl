# ============================================================================
# gate.tcl
# Setup margin gate at the end of a stage
# ============================================================================
# A stage passes when its setup slack at SS is at least the stage's margin,
# which is not below the shift measured from that stage to sign-off. The
# gate writes reports/gate_STAGE.txt and stops the flow on a miss unless
# FLOW_GATES is "report".

proc stage_gate {stage} {
  global settings level
  set margin $settings(margin,$stage)
  set wns_ps [expr {[worst_slack -max] * 1.0}]
  set result [expr {$wns_ps >= $margin ? "PASS" : "FAIL"}]
  set folder [file join [file dirname $::env(FLOW_OUTPUT)] reports]
  file mkdir $folder
  set file [open [file join $folder gate_$stage.txt] w]
  puts $file [format "%-10s %s" stage $stage]
  puts $file [format "%-10s %.1f" wns_ps $wns_ps]
  puts $file [format "%-10s %.1f" margin_ps $margin]
  puts $file [format "%-10s %s" result $result]
  close $file
  puts "gate $stage: setup WNS $wns_ps ps against a margin of $margin ps, $result"
  set mode [expr {[info exists ::env(FLOW_GATES)] ? $::env(FLOW_GATES) : "stop"}]
  if {$result eq "FAIL" && $mode ne "report"} {
    # Kept under another name for a look at the paths; the stage has no output.
    write_db $::env(FLOW_OUTPUT)-failed.odb
    error "gate $stage failed: setup WNS $wns_ps ps under the margin of $margin ps"
  }
}
