# ============================================================================
# own_checks.mk
# Flat timing, layout figures, SLVT, correlation, stage gates, drop maps
# ============================================================================

OWN_DIR     ?= $(BUILD)/own
SIGNOFF_OUT ?= $(BUILD)/signoff
OWN_LEVELS  := eqi_port eqi_top
OWN_CHECKS  := flat-timing layout-figures slvt-share correlation stage-gates

# Inputs of the placed views. Their flow stages run again when stale, and an
# empty list takes the databases as they are.
OWN_PLACED_INPUTS ?= $(FLOW_DIR)/%/5_dpl.odb $(PORT_VIEWS)/eqi_port.lef

.PHONY: own-checks own-checks-placed placed-views $(OWN_CHECKS) $(addsuffix -placed,flat-timing layout-figures slvt-share)

# $(call quiet_run,command,log) keeps the whole output in the log and shows
# it without the tool's read and info lines.
define quiet_run
mkdir -p $(dir $(2)); \
$(1) > $(2) 2>&1; status=$$?; \
grep -v '^read \|^\[INFO\|^generated-by\|^wrote ' $(2); \
exit $$status
endef

# ---------------------------------------------------------------- all checks
own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "==== $$check"; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j1 $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "==== FAIL $$check"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The same scripts on the placed databases, with estimated parasitics and,
# for flat timing, ideal clocks. Their figures are no sign-off.
own-checks-placed: placed-views
	@passed=0; failed=0; \
	for check in flat-timing-placed layout-figures-placed slvt-share-placed; do \
	  echo "==== $$check"; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j1 $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "==== FAIL $$check"; fi; \
	done; \
	echo "own checks on the placed levels: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ============================================================================
# Flat timing
# ============================================================================

flat_timing = env TECH_TCL=$(TECH_DIR)/tech.tcl THREADS=$(THREADS) FLAT_PNR="$(PNR)" $(1) \
              $(PNR) scripts/flat_timing.tcl

flat-timing:
	@$(call quiet_run,$(call flat_timing,FLAT_OUT=$(OWN_DIR)/flat FLAT_TOP=$(SIGNOFF_OUT)/eqi_top \
	  FLAT_PORT=$(SIGNOFF_OUT)/eqi_port),$(OWN_DIR)/flat.log)

# The placed views have no clock tree, and their estimates leave the clock
# and tie nets out (about 3% of the nets).
flat-timing-placed: placed-views
	@$(call quiet_run,$(call flat_timing,FLAT_OUT=$(OWN_DIR)/flat-placed FLAT_TOP=$(OWN_DIR)/placed/eqi_top \
	  FLAT_PORT=$(OWN_DIR)/placed/eqi_port FLAT_CLOCKS=ideal FLAT_UNANNOTATED_PCT=5),$(OWN_DIR)/flat-placed.log)

# ---------------------------------------------------------------- placed views
# Netlist and estimated SPEF of each placed level, laid out as sign-off's
placed-views: $(foreach level,$(OWN_LEVELS),$(OWN_DIR)/placed/$(level)/layout/final.v)

$(foreach level,$(OWN_LEVELS),$(OWN_DIR)/placed/$(level)/layout/final.v): \
$(OWN_DIR)/placed/%/layout/final.v: $(OWN_PLACED_INPUTS) scripts/placed_views.tcl
	@mkdir -p $(OWN_DIR)/placed
	@env $($*_ENV) FLOW_INPUT=$(FLOW_DIR)/$*/5_dpl.odb FLOW_OUTPUT=$(OWN_DIR)/placed/$* \
	  $(PNR) scripts/placed_views.tcl > $(OWN_DIR)/placed/$*.log 2>&1 || { tail -5 $(OWN_DIR)/placed/$*.log; exit 1; }

# ============================================================================
# Layout figures
# ============================================================================
# $(call layout_figures,level,database,parasitics)

layout_figures = env $($(1)_ENV) FLOW_INPUT=$(2) FLOW_OUTPUT=$(OWN_DIR)/figures/$(1) \
                 FIGURES_PARASITICS=$(3) $(PNR) scripts/layout_figures.tcl

layout-figures:
	@status=0; $(foreach level,$(OWN_LEVELS),echo "---- $(level)"; \
	  ( $(call quiet_run,$(call layout_figures,$(level),$(FLOW_DIR)/$(level)/final.odb,$(SIGNOFF_OUT)/$(level)/parasitics/SS.spef),$(OWN_DIR)/figures/$(level).log) ) \
	  || status=1;) exit $$status

layout-figures-placed:
	@status=0; $(foreach level,$(OWN_LEVELS),echo "---- $(level)"; \
	  ( $(call quiet_run,$(call layout_figures,$(level),$(FLOW_DIR)/$(level)/5_dpl.odb,placement),$(OWN_DIR)/figures/$(level)-placed.log) ) \
	  || status=1;) exit $$status

# ============================================================================
# SLVT share
# ============================================================================

slvt_share = $(PYTHON) scripts/slvt_share.py --tech $(TECH_DIR)/tech.mk --lef $(PORT_VIEWS)/eqi_port.lef \
             $(foreach level,$(OWN_LEVELS),--def $(level)=$(FLOW_DIR)/$(level)/$(1).def)

slvt-share:
	@$(call quiet_run,$(call slvt_share,final),$(OWN_DIR)/slvt.log)

slvt-share-placed:
	@$(call quiet_run,$(call slvt_share,5_dpl),$(OWN_DIR)/slvt-placed.log)

# ============================================================================
# Correlation
# ============================================================================
# One netlist: the worst endpoints of the database that leaves global
# routing, timed with the estimate, then the same netlist after detailed
# routing, extracted. Routed repair comes after, so it cannot move the
# comparison.

correlation_run = env $($(1)_ENV) FLOW_OUTPUT=$(OWN_DIR)/correlation/$(1)/session \
                  CORRELATION_DIR=$(OWN_DIR)/correlation/$(1) $(2) $(PNR) scripts/correlation.tcl

correlation:
	@status=0; $(foreach level,$(OWN_LEVELS),echo "---- $(level)"; rm -rf $(OWN_DIR)/correlation/$(level); \
	  ( $(call quiet_run,$(call correlation_run,$(level),CORRELATION_STAGE=grt FLOW_INPUT=$(FLOW_DIR)/$(level)/7_grt.odb),$(OWN_DIR)/correlation/$(level)-grt.log) ) \
	  && ( $(call quiet_run,$(call correlation_run,$(level),CORRELATION_STAGE=routed FLOW_INPUT=$(FLOW_DIR)/$(level)/8_drt.odb),$(OWN_DIR)/correlation/$(level).log) ) \
	  || status=1;) exit $$status

# ============================================================================
# Hold shift
# ============================================================================
# The routed repair's hold slack against sign-off's at every end that
# sign-off reads under 50 ps, at FF and SS. Each level's repair margin must
# cover the largest shift (Design Plan, section 6.1).

hold_shift = env $($(1)_ENV) FLOW_INPUT=$(FLOW_DIR)/$(1)/9_eco.odb SHIFT_PNR="$(PNR)" \
             SHIFT_OUT=$(OWN_DIR)/hold_shift/$(1) SHIFT_SIGNOFF=$(SIGNOFF_OUT)/$(1) $(2) $(PNR) scripts/hold_shift.tcl

.PHONY: hold-shift
hold-shift:
	@status=0; $(foreach level,$(OWN_LEVELS),echo "---- $(level)"; \
	  ( $(call quiet_run,$(call hold_shift,$(level),),$(OWN_DIR)/hold_shift/$(level).log) ) \
	  || status=1;) exit $$status

# ============================================================================
# Stage gates
# ============================================================================

stage-gates:
	@$(call quiet_run,$(PYTHON) scripts/stage_gates.py \
	  $(foreach level,$(OWN_LEVELS),--level $(level) $(FLOW_DIR)/$(level)/reports $(SIGNOFF_OUT)/$(level)/report.json), \
	  $(OWN_DIR)/stage_gates.log)

# ============================================================================
# Drop maps
# ============================================================================
# Maps of the top's static drop by layer, from the sign-off's layout and
# power, and the drop at the worst place split by layer. A picture for the
# run records, not a check: the sign-off's drop figure stands.

IR_MAP_DIR      ?= $(OWN_DIR)/ir
IR_SIGNOFF_TOP  ?= eqi_top
IR_SIGNOFF_PORT ?= eqi_port

.PHONY: ir-map
ir-map:
	@block_mw=$$($(PYTHON) -c "import json, sys; print(json.load(open(sys.argv[1]))['figures']['power_mw'])" \
	  $(SIGNOFF_OUT)/$(IR_SIGNOFF_PORT)/report.json) || { echo "FAIL ir_map: no partition power in $(SIGNOFF_OUT)/$(IR_SIGNOFF_PORT)"; exit 1; }; \
	mkdir -p $(IR_MAP_DIR); \
	env QT_QPA_PLATFORM=offscreen IR_SIGNOFF=$(SIGNOFF_OUT)/$(IR_SIGNOFF_TOP) IR_OUT=$(IR_MAP_DIR) IR_SOURCES=$(FLOW_DIR)/eqi_top \
	  IR_BLOCK_MW=$$block_mw IR_VOLTS=0.7 $(OPENROAD) -no_splash -gui -exit scripts/ir_map.tcl > $(IR_MAP_DIR)/map.log 2>&1 \
	  || { tail -5 $(IR_MAP_DIR)/map.log; exit 1; }; \
	grep '^ir_map\|Percentage' $(IR_MAP_DIR)/map.log; \
	$(PYTHON) scripts/ir_map.py --maps $(IR_MAP_DIR) --png $(IR_MAP_DIR)/NET.png

# ============================================================================
# Hold cells
# ============================================================================
# The cells that hold repair left in each level's layout, by the stage that
# inserted them and the class of end they serve. A table for the run
# records; the top's bound is a row of the layout figures.

hold_cells = $(PYTHON) scripts/hold_cells.py --level $(1) \
             --lef $(call tech_value,TECH_LEF_FILES) $(call tech_value,TECH_MACRO_LEF) $(PORT_VIEWS)/eqi_port.lef \
             $(foreach stage,6_cts 7_grt 8_drt,--stage $(stage)=$(2)/$(stage).def) --final routed=$(2)/final.def \
             --list $(OWN_DIR)/hold_cells_$(1).tsv

.PHONY: hold-cells
hold-cells:
	@mkdir -p $(OWN_DIR); status=0; \
	$(call hold_cells,eqi_port,$(FLOW_DIR)/eqi_port) || status=1; \
	$(call hold_cells,eqi_top,$(FLOW_DIR)/eqi_top) || status=1; \
	exit $$status

# ============================================================================
# Path classes
# ============================================================================
# The worst setup ends of one level at SS, each put in a class by its cause.
# A table for the run records, not a check. PATHS_STAGE is placed (estimated
# wires, ideal clocks) or routed (the SPEF beside the database).

PATHS_LEVEL ?= eqi_port
PATHS_STAGE ?= placed
PATHS_DB    ?= $(FLOW_DIR)/$(PATHS_LEVEL)/$(if $(filter routed,$(PATHS_STAGE)),final,5_dpl).odb
PATHS_OUT   ?= $(OWN_DIR)/paths/$(PATHS_LEVEL)-$(PATHS_STAGE)

.PHONY: path-classes
path-classes:
	@$(call quiet_run,env $($(PATHS_LEVEL)_ENV) FLOW_INPUT=$(PATHS_DB) FLOW_OUTPUT=$(PATHS_OUT) PATHS_STAGE=$(PATHS_STAGE) \
	  $(PNR) scripts/path_classes.tcl,$(PATHS_OUT).log)
