# ============================================================================
# ir_map.tcl
# Static drop of the top by layer, for maps
# ============================================================================
# Run in openroad with its window offscreen (QT_QPA_PLATFORM=offscreen,
# -gui), as the drop heat map is filled only there. The layout and the power
# of each instance are the sign-off's own: its final.odb, its
# power/instances.tsv and, for each partition, the power of the partition's
# own sign-off run. The feed points are the bumps that the power grid stage
# wrote. This is a picture of where the drop is, not a check: the sign-off's
# drop figure stands.

set signoff $::env(IR_SIGNOFF)
set out     $::env(IR_OUT)
set sources $::env(IR_SOURCES)
set block_w [expr {$::env(IR_BLOCK_MW) / 1000.0}]
file mkdir $out

set missing {}
foreach file [list $signoff/layout/final.odb $signoff/power/instances.tsv $sources/VDD.vsrc $sources/VSS.vsrc] {
  if {![file exists $file]} { lappend missing $file }
}
if {[llength $missing]} {
  puts "FAIL ir_map: missing [join $missing {, }]"
  exit 1
}

read_db $signoff/layout/final.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ---------------------------------------------------------------- resistances
# The kit's sheet resistance in ohms a square and each cut's in ohms; M8
# and M9, which the kit leaves without a value, take M7's.
foreach {layer ohms} {
  M1 1.268  M2 0.832  M3 0.654  M4 0.487  M5 0.463  M6 0.380  M7 0.401  M8 0.401  M9 0.401
  V1 17.2   V2 17.2   V3 17.2   V4 11.8   V5 11.8   V6 8.2    V7 8.2    V8 6.3
} {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0

# ---------------------------------------------------------------- power
set stream [open $signoff/power/instances.tsv]
gets $stream
set total 0.0
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage watts
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $watts <= 0} continue
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  set total [expr {$total + $watts}]
}
close $stream
set partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "eqi_port"} continue
  psm::set_inst_power $inst [sta::cmd_scene] $block_w
  set total [expr {$total + $block_w}]
  incr partitions
}
puts [format "ir_map: %.1f mW in all, %d partitions at %.1f mW" [expr {$total * 1000}] $partitions [expr {$block_w * 1000}]]

# ---------------------------------------------------------------- drop by layer
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $sources/$net.vsrc -voltage_file $out/$net.voltage.csv
  gui::set_heatmap IRDrop Net $net
  foreach layer {M1 M2 M5 M6 M7 M8 M9} {
    gui::set_heatmap IRDrop Layer $layer
    gui::set_heatmap IRDrop rebuild
    gui::dump_heatmap IRDrop $out/${net}_$layer.csv
  }
}

# ---------------------------------------------------------------- outlines
set stream [open $out/partitions.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "eqi_port"} continue
  set box [$inst getBBox]
  puts $stream [format "%s %d %d %d %d" [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close $stream
set die [$block getDieArea]
set stream [open $out/die.txt w]
puts $stream [format "%d %d %d" [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]]
close $stream
puts "ir_map: maps in $out"
