# ============================================================================
# scan_stitch.tcl
# Stitches scan chains by location, one clock a chain
# ============================================================================
# settings(chains) names for each clock the chain numbers it owns. The scan
# flops of a clock are cut into that many bands by height, and each band is
# walked from west to east in columns of 5 um, up and down in turn. A chain
# runs from scan_in[i] to scan_out[i]; the scan output is QN, so chains
# invert.
#
# Registers that the clock tree reaches early (settings(early_registers))
# get chains of their own (settings(early_chains)), so that no chain passes
# from an early register to a balanced one and back, which would cost a
# hold cell at each change.

set stitch_block [ord::get_db_block]
set stitch_dbu   [$stitch_block getDbUnitsPerMicron]
set column_width [expr {5 * $stitch_dbu}]

proc port_net {name} {
  global stitch_block
  set bterm [$stitch_block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $stitch_block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  global stitch_block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $stitch_block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc stitch_chains {clock chains flops} {
  global stitch_block column_width
  set flops [lsort -integer -index 1 $flops]
  set count [llength $chains]
  set total [llength $flops]

  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last  [expr {($band + 1) * $total / $count - 1}]
    set members [lrange $flops $first $last]

    # Columns from west to east, alternately upwards and downwards.
    set ordered {}
    foreach flop [lsort -integer -index 0 $members] {
      lassign $flop x y inst
      lappend ordered [list [expr {$x / $column_width}] $y $inst]
    }
    set walk {}
    set column_list [lsort -integer -unique [lmap item $ordered { lindex $item 0 }]]
    foreach column $column_list {
      set here [lsearch -all -inline -integer -index 0 $ordered $column]
      set order [expr {$column % 2 ? "-decreasing" : "-increasing"}]
      foreach item [lsort -integer $order -index 1 $here] { lappend walk [lindex $item 2] }
    }

    # A chain must not end on the first stage of a synchronizer.
    if {[llength $walk] > 1 && [string match *first_stage* [[lindex $walk end] getName]]} {
      set walk [lreplace $walk end-1 end [lindex $walk end] [lindex $walk end-1]]
    }

    set chain [lindex $chains $band]
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $walk {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
    }
    set out_port [$stitch_block findBTerm "scan_out\[$chain\]"]
    set old [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous

    # The tie and buffers that drove the port's old net go with it. Left in,
    # the old net keeps the port's name and the netlist gets two drivers.
    while {$old ne "NULL" && [llength [$old getITerms]] == 1} {
      set driver [[lindex [$old getITerms] 0] getInst]
      set master [[$driver getMaster] getName]
      if {![regexp {^(TIE|BUF)} $master]} break
      set input "NULL"
      if {[regexp {^BUF} $master]} { set input [[$driver findITerm A] getNet] }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
      set old $input
    }
    puts "scan: chain $chain on $clock, [llength $walk] flops"
  }
}

# ---------------------------------------------------------------- chains of each clock
set early_chains [expr {[info exists settings(early_chains)] ? $settings(early_chains) : {}}]

foreach {clock chains} $settings(chains) {
  set early {}
  set balanced {}
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    set flop [list {*}[centre $inst] $inst]
    if {[is_early_register [$inst getName]]} { lappend early $flop } else { lappend balanced $flop }
  }

  set own_early {}
  set own_balanced {}
  foreach chain $chains {
    if {$chain in $early_chains} { lappend own_early $chain } else { lappend own_balanced $chain }
  }
  if {[llength $early] && [llength $own_early]} {
    stitch_chains $clock $own_early $early
    stitch_chains $clock $own_balanced $balanced
  } else {
    stitch_chains $clock $chains [concat $early $balanced]
  }
}
