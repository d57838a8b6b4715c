# ============================================================================
# pdn.tcl
# Top power grid: M8 and M9 mesh fed from bumps, M7 down to the partitions
# ============================================================================

source [file join [file dirname [info script]] .. load.tcl]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {units} { global dbu; expr {$units / double($dbu)} }

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- positions
# M8 straps lie over the partitions' own M6 supply pins, VDD over VDD, so
# that each M7 strap joins them by a plain via stack at every crossing. The
# pins of the south row give the phase; the row channel keeps the north row
# within a few tracks of it.
set core   [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]

set south_port {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "eqi_port" && [$inst getOrient] eq "R0"} { set south_port $inst; break }
}
set vdd_y {}
foreach mpin [[[$south_port getMaster] findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[[$box getTechLayer] getName] eq "M6"} { lappend vdd_y [expr {([$box yMin] + [$box yMax]) / 2}] }
  }
}
set vdd_y    [lsort -integer -unique $vdd_y]
set m8_pitch [um [tcl::mathfunc::min {*}[lmap a [lrange $vdd_y 0 end-1] b [lrange $vdd_y 1 end] { expr {$b - $a} }]]]
set m8_width 1.7
set first_vdd [expr {[um [lindex [$south_port getLocation] 1]] + [um [lindex $vdd_y 0]]}]
set m8_offset [expr {fmod($first_vdd - $core_y, $m8_pitch)}]

# M7 straps take single tracks of the top's share: VDD on the first of a
# pair and VSS on the second, 1.92 um (30 tracks) apart, a tenth of the
# free tracks. The chip's third stays clear.
set m7_pitch 1.92
set m7_width 0.032
set m7_first [lindex $tech(m7_kept) 0]
set m7_offset $m7_first
while {$m7_offset < $core_x} { set m7_offset [expr {$m7_offset + $tech(m7_group)}] }
set m7_offset [expr {$m7_offset - $core_x}]

# M9 straps are 2 um wide, the deck's widest, with the 1 um spacing that wide
# straps need. The phase puts a strap of each net 1.56 um either side of
# every bump's centre, so a 16 um pad covers three straps of its own net.
set bump_pitch 50.0
set pad        16.0
set m9_width   2.0
set m9_pitch   6.24
set m9_offset  [expr {fmod($bump_pitch / 2 - $m9_pitch / 4 - $core_x, $m9_pitch)}]

# ---------------------------------------------------------------- grid
# Strap offsets count to the strap's centre from the core's corner.
# The M9 straps are the block's supply pins, where the bumps land.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 2.58  -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.206
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {0.064 - $m7_width}] \
  -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset $m9_offset -starts_with GROUND
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep the V6, V7 and V8 arrays at the deck's spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------- partitions
# The partitions' M6 pins meet the M7 straps that cross them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells eqi_port -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# ---------------------------------------------------------------- bumps
# Bumps on a 50 um pitch, VDD and VSS in a checkerboard. A pad lands on
# every M9 strap of its net under it, along the pad's whole length, so each
# strap gets a feed point every 2 um over the 16 um. The points go to
# sign-off as the power sources and to the drop analysis as voltage sources.
set feed_step 2.0
set die [$block getDieArea]
foreach net {VDD VSS} { set m9($net) {} }
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend m9($net) [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  set m9($net) [lsort -real -unique $m9($net)]
}
set sources [open [file dirname $output]/power_sources.toml w]
puts $sources "# Bump feed points for the sign-off's drop analysis, generated by the power grid stage"
puts $sources "\[power\]"
foreach net {VDD VSS} { set points($net) {} }
for {set i 0} {($i + 0.5) * $bump_pitch < [um [$die xMax]]} {incr i} {
  for {set j 0} {($j + 0.5) * $bump_pitch < [um [$die yMax]]} {incr j} {
    set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
    set x [expr {($i + 0.5) * $bump_pitch}]
    set y [expr {($j + 0.5) * $bump_pitch}]
    foreach strap $m9($net) {
      if {abs($strap - $x) > $pad / 2} continue
      for {set along [expr {($feed_step - $pad) / 2}]} {$along < $pad / 2} {set along [expr {$along + $feed_step}]} {
        lappend points($net) [list $strap [expr {$y + $along}]]
      }
    }
  }
}
foreach net {VDD VSS} {
  set items [lmap point $points($net) { format {["M9", %.3f, %.3f]} {*}$point }]
  puts $sources "sources.$net = \[[join $items {, }]\]"
  set vsrc [open [file dirname $output]/$net.vsrc w]
  foreach point $points($net) { puts $vsrc [format "%.3f, %.3f, %.1f, %s" {*}$point $m9_width [expr {$net eq "VDD" ? 0.7 : 0.0}]] }
  close $vsrc
  puts "bumps: [llength $points($net)] source points on $net"
}
close $sources

write_db  $output.odb
write_def $output.def
