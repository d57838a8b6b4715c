# ============================================================================
# scan_swap.tcl
# Replaces plain flops by scan flops of the same drive
# ============================================================================
# A DFFHQN and its SDFH twin differ in two pins (SE, SI), so the master can't
# be swapped in place: the instance is made anew under its own name and takes
# the old connections. SE joins scan_en; SI waits for stitching.

set scan_block    [ord::get_db_block]
set scan_enable   [[$scan_block findBTerm scan_en] getNet]
set scan_swapped  0

foreach inst [$scan_block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R)$} [$master getName] -> drive flavour]} continue
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} { lappend nets [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $scan_block $scan_master $name]
  foreach {pin net} $nets { [$scan_inst findITerm $pin] connect $net }
  [$scan_inst findITerm SE] connect $scan_enable
  incr scan_swapped
}

set scan_left [llength [lsearch -all -regexp [lmap inst [$scan_block getInsts] { [$inst getMaster] getName }] {^DFF}]]
puts "scan: $scan_swapped flops swapped, $scan_left other flops left"
