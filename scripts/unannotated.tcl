# ============================================================================
# unannotated.tcl
# Count of drivers whose nets lack parasitics
# ============================================================================

# A SPEF whose names miss the design leaves its nets without parasitics. A
# driver without a net (a spare cell's open output) has no parasitics to
# miss, so it is not counted. Returns -1 when the report cannot be read.
proc unannotated_drivers {} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set count -1
  set listing 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {[regexp {^Found \d+ unannotated drivers} $name]} { set count 0; set listing 1; continue }
    if {[string match "Found *" $name]} { set listing 0; continue }
    if {!$listing || $name eq ""} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$pin eq "" || $net ni {"" NULL}} { incr count }
  }
  return $count
}
