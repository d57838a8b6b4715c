# ============================================================================
# eco_port.tcl
# Functional ECO on the routed partition
# ============================================================================
# The cone from the patched synthesis is built into release 1.0's routed
# database. Every other cell stays locked where it is, and only the nets
# whose pins changed are routed again.

source [file join [file dirname [info script]] .. flow load.tcl]
source $::env(ECO_PATCH)
set reports [file join [file dirname $output] reports]
file mkdir $reports
set block [ord::get_db_block]

# ---------------------------------------------------------------- UPD loop
# The loop's registers: the table's update stage and the bypass history
proc loop_slack {} {
  set pins [get_pins -quiet -of_objects [get_cells {u_hh_table.tw_* u_hh_table.upd_* u_hh_table.hist_*}] -filter "direction == input"]
  set path [find_timing_paths -path_delay max -to $pins -group_path_count 1]
  return [get_property $path slack]
}

extract_parasitics -ext_model_file $tech(rcx_rules) -for_timing
puts [format "eco: release 1.0, setup WNS %.1f ps, hold WNS %.1f ps, UPD loop %.1f ps" \
  [worst_slack -max] [worst_slack -min] [loop_slack]]

# ---------------------------------------------------------------- netlist edits
global_route -start_incremental
remove_fillers

set touched {}
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
foreach entry $eco_insts {
  lassign $entry name master
  odb::dbInst_create $block [[ord::get_db] findMaster $master] $name
}
foreach entry $eco_pins {
  lassign $entry name pin net
  [[$block findInst $name] findITerm $pin] connect [$block findNet $net]
  lappend touched $net
}
foreach entry $eco_moves {
  lassign $entry name pin from to
  set iterm [[$block findInst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect [$block findNet $to]
  lappend touched $from $to
}
foreach name $eco_removed {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend touched [[$iterm getNet] getName] }
  }
  odb::dbInst_destroy $inst
}
puts "eco: [llength $eco_insts] cells added, [llength $eco_removed] removed, [llength $eco_moves] pins moved"

# ---------------------------------------------------------------- placement of the new cells
# A new cell starts at the mean of the cells on its nets, the cells of the
# cone in dependency order, and only the new cells are legalized.
set new_names [lmap entry $eco_insts { lindex $entry 0 }]
for {set pass 0} {$pass < 3} {incr pass} {
  foreach name $new_names {
    set inst [$block findInst $name]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isSpecial]} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[$neighbour getPlacementStatus] eq "NONE" && $pass == 0} continue
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

set held {}
foreach inst [$block getInsts] {
  if {[$inst getName] in $new_names} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# ---------------------------------------------------------------- routing of the touched nets
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $touched] nets routed again"
set file [open $reports/eco_nets.txt w]
puts $file [join $touched \n]
close $file

global_route -end_incremental
write_db [file rootname $output]_grt.odb
detailed_route -output_drc $reports/eco_function_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement $tech(fill_cells)
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $tech(rcx_rules) -for_timing
puts [format "eco: release 1.1, setup WNS %.1f ps, hold WNS %.1f ps, UPD loop %.1f ps" \
  [worst_slack -max] [worst_slack -min] [loop_slack]]
report_checks -path_delay max -to [get_pins -of_objects [get_cells {u_hh_table.tw_* u_hh_table.upd_* u_hh_table.hist_*}] -filter "direction == input"] \
  -fields {slew cap fanout} -digits 1 > $reports/eco_loop_setup.rpt
report_checks -path_delay max -through [get_pins eco_*/Y] -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/eco_cone_setup.rpt
report_checks -path_delay min -through [get_pins eco_*/Y] -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/eco_cone_hold.rpt

write_db  $output.odb
write_def $output.def
