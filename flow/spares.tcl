# ============================================================================
# spares.tcl
# Spare cell islands for metal-only changes
# ============================================================================
# Islands are spread over the free rows so that every sampled point of them
# lies within settings(spare_reach) um of an island centre. Each island
# holds settings(spare_mix), fixed, with its inputs on a tie cell of its own
# and its outputs open. The flops take settings(spare_clock) and scan_en,
# and the stitching after global placement puts them on that clock's chains.

set spare_block [ord::get_db_block]
set spare_dbu   [$spare_block getDbUnitsPerMicron]
set reach       [expr {$settings(spare_reach) * $spare_dbu}]
set sample_step [expr {round(2.0 * $spare_dbu)}]

# ============================================================================
# Free rows
# ============================================================================

# ---------------------------------------------------------------- occupied spans
# Placement blockages, soft ones included, are kept clear: the top's channels
# belong to its wires and repair buffers.
set blocked {}
foreach blockage [$spare_block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$spare_block getInsts] {
  if {![[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set rows {}
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
    [[$row getSite] getWidth] [$row getOrient]]
  set taken([$box yMin]) {}
}

foreach item $blocked {
  lassign $item x0 y0 x1 y1
  foreach row $rows {
    lassign $row row_x0 row_y0 row_x1 row_y1
    if {$row_y0 < $y1 && $y0 < $row_y1} { lappend taken($row_y0) [list $x0 $x1] }
  }
}
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[info exists taken([$box yMin])]} { lappend taken([$box yMin]) [list [$box xMin] [$box xMax]] }
}

proc is_blocked {x y} {
  global blocked
  foreach item $blocked {
    lassign $item x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return 1 }
  }
  return 0
}

# ---------------------------------------------------------------- sample points
# One point in every 2 um square that a free row crosses
set points {}
foreach row $rows {
  lassign $row x0 y0 x1 y1
  set y    [expr {($y0 + $y1) / 2}]
  set band [expr {$y / $sample_step}]
  for {set x [expr {($x0 / $sample_step + 1) * $sample_step}]} {$x < $x1} {incr x $sample_step} {
    set key "$band,[expr {$x / $sample_step}]"
    if {[info exists sampled($key)] || [is_blocked $x $y]} continue
    set sampled($key) 1
    lappend points [list $x $y]
  }
}
if {![llength $points]} { error "spares: no free rows" }

# ============================================================================
# Island centres
# ============================================================================
# Farthest-point seeding finds centres within the reach; rounds of moving
# each centre to its points' mean then even out the islands, kept only while
# the reach still holds. Centres stay on sample points, so they never land in
# a blockage.

proc nearest_distances {centres} {
  global points
  set distances {}
  foreach point $points {
    lassign $point x y
    set best Inf
    foreach centre $centres {
      lassign $centre cx cy
      set d [expr {hypot($x - $cx, $y - $cy)}]
      if {$d < $best} { set best $d }
    }
    lappend distances $best
  }
  return $distances
}

# The sample point nearest the mean of a set of points
proc central_point {members} {
  set sx 0.0
  set sy 0.0
  foreach point $members { set sx [expr {$sx + [lindex $point 0]}]; set sy [expr {$sy + [lindex $point 1]}] }
  set mx [expr {$sx / [llength $members]}]
  set my [expr {$sy / [llength $members]}]
  set best Inf
  foreach point $members {
    set d [expr {hypot([lindex $point 0] - $mx, [lindex $point 1] - $my)}]
    if {$d < $best} { set best $d; set nearest $point }
  }
  return $nearest
}

set centres [list [central_point $points]]

# ---------------------------------------------------------------- seeding
set distances [nearest_distances $centres]
while {1} {
  set farthest [tcl::mathfunc::max {*}$distances]
  if {$farthest <= $reach} break
  set point [lindex $points [lsearch -exact $distances $farthest]]
  lappend centres $point
  lassign $point px py
  set distances [lmap point $points d $distances {
    expr {min($d, hypot([lindex $point 0] - $px, [lindex $point 1] - $py))}
  }]
}

# ---------------------------------------------------------------- balancing
# Returns the centres after the last round that kept the reach, and the
# member count of each.
proc balance {centres} {
  global points reach
  for {set round 0} {$round < 10} {incr round} {
    set count [llength $centres]
    for {set i 0} {$i < $count} {incr i} { set members($i) {} }
    foreach point $points {
      lassign $point x y
      set best Inf
      set owner 0
      for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $centres $i] cx cy
        set d [expr {hypot($x - $cx, $y - $cy)}]
        if {$d < $best} { set best $d; set owner $i }
      }
      lappend members($owner) $point
    }
    set sizes {}
    for {set i 0} {$i < $count} {incr i} { lappend sizes [llength $members($i)] }
    if {$round > 0 && [tcl::mathfunc::max {*}[nearest_distances $centres]] > $reach} break
    set kept [list $centres $sizes]

    set moved {}
    for {set i 0} {$i < $count} {incr i} {
      if {![llength $members($i)]} { lappend moved [lindex $centres $i]; continue }
      lappend moved [central_point $members($i)]
    }
    set centres $moved
  }
  return $kept
}

lassign [balance $centres] centres sizes

# ---------------------------------------------------------------- pruning
# Seeding overshoots the least count, so the island with the fewest points
# is dropped for as long as the rest, balanced again, keep the reach.
while {[llength $centres] > 1} {
  set smallest [lsearch -exact $sizes [tcl::mathfunc::min {*}$sizes]]
  lassign [balance [lreplace $centres $smallest $smallest]] fewer fewer_sizes
  if {[tcl::mathfunc::max {*}[nearest_distances $fewer]] > $reach} break
  set centres $fewer
  set sizes $fewer_sizes
}
set farthest [tcl::mathfunc::max {*}[nearest_distances $centres]]

# ============================================================================
# Cells
# ============================================================================

# ---------------------------------------------------------------- legal place
# The free site nearest the centre over the rows within the reach; the
# place is then taken.
proc place_near {inst cx cy} {
  global rows taken reach
  set width [[$inst getMaster] getWidth]
  set best Inf
  foreach row $rows {
    lassign $row x0 y0 x1 y1 site orient
    set dy [expr {abs(($y0 + $y1) / 2 - $cy)}]
    if {$dy > $reach || $dy >= $best} continue
    set start $x0
    set gaps {}
    foreach span [lsort -integer -index 0 $taken($y0)] {
      lassign $span s0 s1
      if {$s1 <= $start} continue
      if {$s0 > $start} { lappend gaps [list $start [expr {min($s0, $x1)}]] }
      set start [expr {max($start, $s1)}]
      if {$start >= $x1} break
    }
    if {$start < $x1} { lappend gaps [list $start $x1] }
    foreach gap $gaps {
      lassign $gap g0 g1
      set low  [expr {$x0 + int(ceil(($g0 - $x0) / double($site))) * $site}]
      set high [expr {$x0 + int(floor(($g1 - $width - $x0) / double($site))) * $site}]
      if {$high < $low} continue
      set x [expr {$x0 + round(($cx - $width / 2.0 - $x0) / double($site)) * $site}]
      set x [expr {max($low, min($high, $x))}]
      set cost [expr {abs($x + $width / 2.0 - $cx) + $dy}]
      if {$cost < $best} { set best $cost; set place [list $x $y0 $orient] }
    }
  }
  if {$best == Inf} { error "spares: no free site for [$inst getName] near $cx $cy" }
  lassign $place x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend taken($y) [list $x [expr {$x + $width}]]
}

# ---------------------------------------------------------------- islands
# Cells are placed in the order of settings(spare_mix), so the first stand
# nearest the centre.
set db            [ord::get_db]
set tie_master    [$db findMaster [lindex $tech(tie_low) 0]]
set tie_pin       [lindex $tech(tie_low) 1]
set clock_net     [[$spare_block findBTerm $settings(spare_clock)] getNet]
set scan_net      [[$spare_block findBTerm scan_en] getNet]

set island 0
set spare_count 0
set spare_flops 0
foreach centre [lsort -integer -index 1 [lsort -integer -index 0 $centres]] {
  lassign $centre cx cy
  set low_net [odb::dbNet_create $spare_block spare_${island}_low]
  set tie [odb::dbInst_create $spare_block $tie_master spare_${island}_tie]
  [$tie findITerm $tie_pin] connect $low_net

  set index 0
  foreach {name count} $settings(spare_mix) {
    set master [$db findMaster ${name}_$settings(spare_flavour)]
    if {$master eq "NULL"} { error "spares: no cell ${name}_$settings(spare_flavour)" }
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $spare_block $master spare_${island}_$index]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        switch [$mterm getName] {
          CLK     { $iterm connect $clock_net }
          SE      { $iterm connect $scan_net }
          SI      {}
          default { $iterm connect $low_net }
        }
      }
      if {[$master findMTerm CLK] ne "NULL"} {
        incr spare_flops
      } else {
        $inst setDoNotTouch 1
      }
      place_near $inst $cx $cy
      incr index
      incr spare_count
    }
  }
  place_near $tie $cx $cy
  $tie setDoNotTouch 1
  $low_net setDoNotTouch 1
  incr island
}

puts [format "spares: %d islands of %d cells, %d flops among them, %d cells in all; every point within %.1f um of an island (reach %.1f um)" \
  $island [expr {$spare_count / $island}] $spare_flops $spare_count [expr {$farthest / $spare_dbu}] $settings(spare_reach)]
