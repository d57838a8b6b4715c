# ============================================================================
# picture.tcl
# Pictures of the ECO: the partition whole, and the window of its changes
# ============================================================================
# Run in openroad without its window (QT_QPA_PLATFORM=offscreen) on the DEF
# that eco/picture.py writes. The window is read from the file that it
# writes beside that DEF.

source $::env(TECH_TCL)
foreach lef [concat $tech(lef) $tech(macro_lef)] { read_lef $lef }
read_def $::env(FLOW_DEF)

set stream [open $::env(FLOW_AREA)]
set area [string trim [read $stream]]
close $stream
if {[llength $area] != 4} { error "picture: no window in $::env(FLOW_AREA)" }

foreach {image options} [list $::env(FLOW_IMAGE) {} $::env(FLOW_IMAGE_ZOOM) [list -area $area]] {
  save_image -width $::env(FLOW_IMAGE_WIDTH) {*}$options \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $image
  if {![file exists $image]} { error "picture: $image not written" }
}
