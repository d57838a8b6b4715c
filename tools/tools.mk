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

# ---------------------------------------------------------------- synthesis summary and setup gate
# $(call synth_gate,folder,settings file): prints the cell count line, and
# writes the setup gate of synthesis from the worst estimated path of the
# layout estimate (the first path of estimate.rpt). A missing or unparsed
# figure fails.
define synth_gate
grep -h "FLOW-040" $(1)/synth.log; \
slack=$$(sed -n 's/^Path from .* slack \(-\{0,1\}[0-9.]*\)$$/\1/p' $(1)/estimate.rpt | head -1); \
margin=$$(sed -n 's/^set settings(margin,synth) *\([-0-9.]*\).*/\1/p' $(2)); \
mkdir -p $(1)/../reports; \
if [ -z "$$slack" ] || [ -z "$$margin" ]; then echo "gate synth: no slack or margin found"; exit 1; fi; \
result=$$(awk -v s=$$slack -v m=$$margin 'BEGIN { print (s >= m) ? "PASS" : "FAIL" }'); \
printf '%-10s %s\n%-10s %.1f\n%-10s %.1f\n%-10s %s\n' stage synth wns_ps $$slack margin_ps $$margin result $$result \
  > $(1)/../reports/gate_synth.txt; \
echo "gate synth: estimated setup WNS $$slack ps against a margin of $$margin ps, $$result"; \
[ "$$result" = PASS ] || [ "$(FLOW_GATES)" = report ]
endef
