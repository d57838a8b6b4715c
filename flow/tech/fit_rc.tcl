# ============================================================================
# fit_rc.tcl
# Per-net estimates and extraction for the wire fit
# ============================================================================
# FIT_STAGE grt reads a globally routed database, FIT_STAGE routed the final
# one of the same level. Both write into FIT_DIR, which fit_rc.py reads.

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

# ============================================================================
# Global route: the estimate, one layer at a time
# ============================================================================

if {$stage eq "grt"} {
  if {[catch {estimate_parasitics -global_routing -spef_file $fit_dir/grt.spef} message]} {
    stop global_routes "none in $::env(FLOW_INPUT): $message"
  }

  # ---------------------------------------------------------------- worst endpoints
  # Each path group gives its own worst paths, so the list is cut after sorting.
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set pins {}
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      lappend pins [get_full_name $pin]
      lappend cells [get_property [get_cells -of_objects $pin] ref_name]
    }
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $pins $cells]
  }
  set stream [open $fit_dir/endpoints.tsv w]
  foreach end [lrange [lsort -real -index 1 $ends] 0 [expr {$count - 1}]] {
    puts $stream [join $end \t]
  }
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

  # Clock nets, which placement prices with the clock values
  set stream [open $fit_dir/grt.clock_nets w]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { puts $stream [$net getName] }
  }
  close $stream

  set stream [open $fit_dir/grt.layers w]
  puts $stream [join $layers \n]
  close $stream
  report_wire_length -net * -global_route -verbose -file $fit_dir/grt_length.txt
  puts "fit_rc: [llength $layers] layers and vias of $level estimated one at a time"
  exit 0
}

# ============================================================================
# Routed: extraction and the same endpoints
# ============================================================================

if {![file exists $fit_dir/endpoints.tsv]} { stop inputs "no $fit_dir/endpoints.tsv, which FIT_STAGE grt writes" }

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

# ---------------------------------------------------------------- path changes
# A path counts as changed where the routed repair swapped a cell on it or
# put a buffer between two of its cells.
proc find_object {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    set pin [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
  }
  return $pin
}

proc path_changed {pins cells} {
  set last_cell ""
  set last_net ""
  foreach name $pins cell $cells {
    set pin [find_object $name]
    if {$pin eq ""} { return 1 }
    set instance [get_cells -of_objects $pin]
    if {[get_property $instance ref_name] ne $cell} { return 1 }
    set net [get_full_name [get_nets -of_objects $pin]]
    set instance [get_full_name $instance]
    if {$instance eq ""} { set instance $name }
    if {$last_cell ne "" && $instance ne $last_cell && $net ne $last_net} { return 1 }
    set last_cell $instance
    set last_net $net
  }
  return 0
}

set source [open $fit_dir/endpoints.tsv]
set target [open $fit_dir/endpoints_routed.tsv w]
foreach line [split [string trim [read $source]] \n] {
  lassign [split $line \t] endpoint slack pins cells
  set pin [find_object $endpoint]
  set routed [expr {$pin eq "" ? "" : [get_property $pin slack_max]}]
  if {![string is double -strict $routed]} { set routed nan }
  puts $target [join [list $endpoint $slack $routed [path_changed $pins $cells]] \t]
}
close $source
close $target
puts "fit_rc: extraction of $level written"
