# ============================================================================
# eco_route.tcl
# Routes the changed nets beside held wiring
# ============================================================================
# Every other net is special wiring in this copy, so the router sees it as
# fixed metal and routes only the changed nets, on ECO_LAYERS.

source $::env(TECH_TCL)
set_thread_count $::env(THREADS)
set output $::env(FLOW_OUTPUT)
set reports [file join [file dirname $output] reports]
file mkdir $reports

foreach lef [concat $tech(lef) $tech(macro_lef)] { read_lef $lef }
read_def $::env(ECO_DEF)

lassign [split $::env(ECO_LAYERS) -] bottom top
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -verbose
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -droute_end_iter 64 -verbose 1

write_def $output.def
