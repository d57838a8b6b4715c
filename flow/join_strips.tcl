# ============================================================================
# join_strips.tcl
# Strip groups follow the cells' places before legalization
# ============================================================================
# Global placement keeps a strip's members inside it but lets other cells
# (buffers, logic between the registers) in as well, and repair gives its new
# buffers the group of the cell they serve wherever it puts them. Legalization
# would push the first out of the strip and pull the second in, so each cell
# first takes the group of the strip it stands in, or none.

set strip_block [ord::get_db_block]
set strips {}
foreach group [$strip_block getGroups] {
  set region [$group getRegion]
  if {$region ne "NULL"} { lappend strips $group [lindex [$region getBoundaries] 0] }
}

foreach {group box} $strips { set joined([$group getName]) 0; set left([$group getName]) 0 }
foreach inst [$strip_block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  lassign [$inst getLocation] x y
  set home "NULL"
  foreach {group box} $strips {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { set home $group }
  }
  set current [$inst getGroup]
  if {$current eq $home} continue
  if {$current ne "NULL"} {
    $current removeInst $inst
    incr left([$current getName])
  }
  if {$home ne "NULL"} {
    $home addInst $inst
    incr joined([$home getName])
  }
}
foreach {group box} $strips {
  set name [$group getName]
  puts "$name: $joined($name) cells joined, $left($name) left"
}
