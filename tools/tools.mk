# ============================================================================
# tools.mk
# Commands of the synthesis and layout tools
# ============================================================================
# The flow names these variables only. Both tools run THREADS threads; the
# machine allows one such run at a time.

THREADS     ?= 8

SYNTH_TOOL  ?= gatesyn
PNR_TOOL    ?= laypnr

# synthesis: the script reads SYNTH_* and TECH_TCL from the environment
SYNTH        = $(SYNTH_TOOL) tools/synth.tcl

# place and route: OpenROAD Tcl, ending when the script ends
PNR          = $(PNR_TOOL) -exit
