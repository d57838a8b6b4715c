# ============================================================================
# image.tcl
# Picture of a saved stage, from its DEF
# ============================================================================
# Run in openroad without its window (QT_QPA_PLATFORM=offscreen). Without the
# window only save_image's own options change what is drawn.

source $::env(TECH_TCL)
foreach lef [concat $tech(lef) $tech(macro_lef)] { read_lef $lef }
if {[info exists ::env(FLOW_BLOCK_VIEWS)]} { read_lef $::env(FLOW_BLOCK_VIEWS).lef }
read_def $::env(FLOW_DEF)

save_image -width $::env(FLOW_IMAGE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(FLOW_IMAGE)
