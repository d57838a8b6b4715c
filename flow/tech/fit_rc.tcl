# ============================================================================
# fit_rc.tcl
# Per-net estimates and extraction for the wire fit
# ============================================================================
# FIT_STAGE grt reads a globally routed database, FIT_STAGE routed the
# detailed-routed database of the same netlist. Both write into FIT_DIR,
# which fit_rc.py reads.

set stage    $::env(FIT_STAGE)
set fit_dir  $::env(FIT_DIR)
set spef_in  [expr {[info exists ::env(FIT_SPEF)] ? $::env(FIT_SPEF) : ""}]
set count    1000
set unannotated_pct 1.0

proc stop {rule message} {
  puts [format "%-4s %-16s %s" FAIL $rule $message]
  puts "FAIL fit_rc $::stage"
  exit 1
}

if {$stage ni {grt routed}} { stop inputs "FIT_STAGE is $stage, not grt or routed" }
if {![file exists $::env(FLOW_INPUT)]} { stop inputs "no database $::env(FLOW_INPUT)" }
if {$spef_in ne "" && ![file exists $spef_in]} { stop inputs "no parasitics $spef_in" }

# ---------------------------------------------------------------- design
# The slow corner alone, behind the built clock tree
set ::env(FLOW_CORNERS) ss
set ::env(FLOW_CLOCKS_BUILT) 1
source [file join [file dirname [info script]] .. load.tcl]
file mkdir $fit_dir
set block [ord::get_db_block]

set stream [open $fit_dir/$stage.source w]
puts $stream [join [list $::env(FLOW_INPUT) $spef_in] \n]
close $stream

# Clock nets, which are fitted apart from the signal nets
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { lappend clock_nets [$net getName] }
}
if {![llength $clock_nets]} { stop clock_nets "no clock net in $::env(FLOW_INPUT)" }
set stream [open $fit_dir/$stage.clock_nets w]
puts $stream [join [lsort $clock_nets] \n]
close $stream

# ============================================================================
# Global route: the estimate, one layer at a time
# ============================================================================

if {$stage eq "grt"} {
  if {[catch {estimate_parasitics -global_routing -spef_file $fit_dir/grt.spef} message]} {
    stop global_routes "none in $::env(FLOW_INPUT): $message"
  }

  # ---------------------------------------------------------------- nets of the worst paths
  # The data nets of the worst setup path of each of the worst endpoints,
  # picked as the correlation picks its endpoints
  set ends {}
  foreach end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set nets {}
    foreach point [get_property $end points] {
      set net [get_nets -quiet -of_objects [get_property $point pin]]
      if {$net ne ""} { lappend nets [get_full_name $net] }
    }
    lappend ends [list [get_full_name [get_property $end endpoint]] [get_property $end slack] $nets]
  }
  set seen {}
  set path_nets {}
  foreach end [lsort -real -index 1 $ends] {
    lassign $end name slack nets
    if {[dict exists $seen $name]} { continue }
    dict set seen $name 1
    foreach net $nets { dict set path_nets $net 1 }
    if {[dict size $seen] == $count} { break }
  }
  if {![dict size $path_nets]} { stop paths "no setup path in $::env(FLOW_INPUT)" }
  set stream [open $fit_dir/grt.path_nets w]
  puts $stream [join [lsort [dict keys $path_nets]] \n]
  close $stream

  # ---------------------------------------------------------------- layer values
  # Taken from the set-up's own rc.tcl, so that each run below changes one
  # layer only.
  set layer_rc {}
  set via_r {}
  set stream [open $tech(rc)]
  foreach line [split [read $stream] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
      dict set layer_rc $layer [list $r $c]
    } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via r]} {
      dict set via_r $via $r
    }
  }
  close $stream
  if {![dict size $layer_rc]} { stop layer_values "no set_layer_rc line in $tech(rc)" }

  # Every layer of the level that its nets may take
  set top_level [expr {max([$block getMaxRoutingLayer], [$block getMaxLayerForClock])}]
  set layers {}
  dict for {layer values} $layer_rc {
    set routing_level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
    if {$routing_level >= 1 && $routing_level <= $top_level} { lappend layers $layer }
  }

  # ---------------------------------------------------------------- one layer at a time
  foreach layer [concat $layers vias] {
    dict for {other values} $layer_rc {
      if {$other eq $layer} {
        set_layer_rc -layer $other -resistance [lindex $values 0] -capacitance [lindex $values 1]
      } else {
        set_layer_rc -layer $other -resistance 0 -capacitance 0
      }
    }
    dict for {via r} $via_r {
      set_layer_rc -via $via -resistance [expr {$layer eq "vias" ? $r : 0}]
    }
    estimate_parasitics -global_routing -spef_file $fit_dir/grt_$layer.spef
  }

  # ---------------------------------------------------------------- placement estimate
  source $tech(rc)
  estimate_parasitics -placement -spef_file $fit_dir/placement.spef

  set stream [open $fit_dir/grt.layers w]
  puts $stream [join $layers \n]
  close $stream
  report_wire_length -net * -global_route -verbose -file $fit_dir/grt_length.txt
  puts "fit_rc: [llength $layers] layers and vias of $level estimated one at a time,\
    [llength $clock_nets] clock nets, [dict size $path_nets] nets on the worst paths"
  exit 0
}

# ============================================================================
# Routed: extraction
# ============================================================================

# A database without detailed routes extracts to nothing.
with_output_to_variable lengths { report_wire_length -summary -detailed_route }
if {![regexp {M\d+\s+[0-9.]*[1-9][0-9.]*\s*um} $lengths]} {
  stop routed_wires "no detailed routes in $::env(FLOW_INPUT)"
}

if {$spef_in eq ""} {
  extract_parasitics -ext_model_file $tech(rcx_rules) -for_timing
  write_spef $fit_dir/routed.spef
} else {
  read_spef $spef_in
  file copy -force $spef_in $fit_dir/routed.spef
}

# A SPEF of another layout leaves drivers without parasitics.
with_output_to_variable annotation { report_parasitic_annotation }
set unannotated [expr {[regexp {(\d+) unannotated} $annotation -> found] ? $found : -1}]
set share [expr {100.0 * $unannotated / [llength [get_nets *]]}]
if {$unannotated < 0 || $share > $unannotated_pct} {
  stop annotation [format "%d drivers without parasitics (%.2f%%), at most %.2f%%" $unannotated $share $unannotated_pct]
}
report_wire_length -net * -detailed_route -verbose -file $fit_dir/routed_length.txt
puts "fit_rc: extraction of $level written"
