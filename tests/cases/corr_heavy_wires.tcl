# ============================================================================
# corr_heavy_wires.tcl
# Bad wire table: four times the layer capacitances
# ============================================================================

source $::env(TECH_TCL)
set output $::env(FLOW_OUTPUT)

# ---------------------------------------------------------------- wire table
set source [open $tech(rc)]
set target [open $output.rc.tcl w]
set scaled 0
foreach line [split [string trimright [read $source]] \n] {
  if {[regexp {^(set_layer_rc -layer \S+ -resistance \S+ -capacitance )(\S+)$} $line -> head value]} {
    set line $head[expr {4.0 * $value}]
    incr scaled
  }
  puts $target $line
}
close $source
close $target
if {!$scaled} { error "corr_heavy_wires: no layer capacitance in $tech(rc)" }

# ---------------------------------------------------------------- set-up
# The flow's own, with the table above
set stream [open $output.tech.tcl w]
puts $stream "source [file normalize $::env(TECH_TCL)]"
puts $stream "set tech(rc) [file normalize $output.rc.tcl]"
close $stream
puts "case: $scaled layer capacitances made four times larger"
