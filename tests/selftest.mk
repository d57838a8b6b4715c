# ============================================================================
# selftest.mk
# Bad inputs that each CI check must reject
# ============================================================================
# Each case in tests/cases/ spoils one input of a check: a layout edit (Tcl
# in the router), a constraint edit (.sdc appended, .sed applied), a netlist
# edit (Python) or a settings edit. A case is caught when the check exits
# non-zero and names the expected rule as FAIL; an equivalence case is caught
# on a proved difference (exit 1) alone.

SELFTEST_DIR ?= $(BUILD)/selftest

# ---------------------------------------------------------------- cases and the rule each must fail
LAYOUT_CASES    := macro_overlap macro_outside macro_off_track macro_unfixed supply_open grid_cut
SDC_CASES       := sdc_missing_port sdc_no_input_delay
FLOORPLAN_CASES := fp_pin_side fp_macro_flip fp_chain_cut fp_low_utilization fp_signal_layers fp_partition_flip
EQUIV_CASES     := equiv_flip_output
SELFTEST_CASES  := $(LAYOUT_CASES) $(SDC_CASES) $(FLOORPLAN_CASES) $(EQUIV_CASES)

expect.macro_overlap      := macros_overlap
expect.macro_outside      := macros_in_core
expect.macro_off_track    := macro_pins_on_tracks
expect.macro_unfixed      := macros_fixed
expect.supply_open        := supply_pins
expect.grid_cut           := grid_VDD
expect.sdc_missing_port   := sdc_objects
expect.sdc_no_input_delay := unconstrained_endpoints
expect.fp_pin_side        := pin_sides
expect.fp_macro_flip      := table_orientation
expect.fp_chain_cut       := scan_chains
expect.fp_low_utilization := utilization
expect.fp_signal_layers   := routing_layers
expect.fp_partition_flip  := partition_order

# Floorplan cases spoil the partition's placed DEF unless they name another
# level or the stage that enters placement.
level.fp_partition_flip   := eqi_top
stage.fp_low_utilization  := 2_pdn

.PHONY: check-selftest $(addprefix selftest-,$(SELFTEST_CASES))

# The folder of the case at hand
case_dir = $(SELFTEST_DIR)/$*

# $(call caught,command,log,rule)
define caught
status=0; $(1) > $(2) 2>&1 || status=$$?; \
if [ $$status -ne 0 ] && grep -Eq '^FAIL +$(3)( |$$)' $(2); then \
  echo "caught $*: $$(grep -E '^FAIL +$(3)( |$$)' $(2) | head -1)"; \
else \
  echo "missed $*: exit $$status and no FAIL $(3) in $(2)"; tail -5 $(2); exit 1; \
fi
endef

# ---------------------------------------------------------------- layout
$(addprefix selftest-,$(LAYOUT_CASES)): selftest-%: eqi_port-gpl
	@rm -rf $(case_dir) && mkdir -p $(case_dir)
	@env $(eqi_port_ENV) FLOW_INPUT=$(FLOW_DIR)/eqi_port/3_gpl.odb FLOW_OUTPUT=$(case_dir)/bad \
	  $(PNR) tests/cases/$*.tcl > $(case_dir)/edit.log 2>&1 || { tail -5 $(case_dir)/edit.log; exit 1; }
	@$(call caught,env $(eqi_port_ENV) FLOW_INPUT=$(case_dir)/bad.odb FLOW_OUTPUT=$(case_dir)/checks \
	  $(PNR) flow/checks.tcl,$(case_dir)/checks.log,$(expect.$*))

# ---------------------------------------------------------------- constraints
$(addprefix selftest-,$(SDC_CASES)): selftest-%: eqi_port-gpl
	@rm -rf $(case_dir) && mkdir -p $(case_dir)
	@if [ -f tests/cases/$*.sed ]; then sed -f tests/cases/$*.sed constraints/eqi_port.sdc; \
	else cat constraints/eqi_port.sdc tests/cases/$*.sdc; fi > $(case_dir)/bad.sdc
	@! cmp -s constraints/eqi_port.sdc $(case_dir)/bad.sdc || { echo "missed $*: the edit changed nothing"; exit 1; }
	@$(call caught,env $(eqi_port_ENV) FLOW_SDC=$(case_dir)/bad.sdc FLOW_INPUT=$(FLOW_DIR)/eqi_port/3_gpl.odb \
	  FLOW_OUTPUT=$(case_dir)/checks $(PNR) flow/checks.tcl,$(case_dir)/checks.log,$(expect.$*))

# ---------------------------------------------------------------- floorplan
# A .tcl case edits a saved stage into bad.def; a .sed case edits a copy of
# the level's settings.
selftest_level = $(or $(level.$*),eqi_port)
selftest_stage = $(or $(stage.$*),5_dpl)
selftest_edits = $(and $(wildcard tests/cases/$*.tcl),$(filter $(1),$(selftest_stage)))
selftest_def   = $(if $(call selftest_edits,$(1)),$(case_dir)/bad.def,$(FLOW_DIR)/$(selftest_level)/$(1).def)
selftest_flow  = $(if $(wildcard tests/cases/$*.sed),$(case_dir)/flow,flow)
settings_copy  = $(case_dir)/flow/$(selftest_level)/settings.tcl

$(addprefix selftest-,$(FLOORPLAN_CASES)): selftest-%: eqi_port-dpl eqi_top-dpl
	@rm -rf $(case_dir) && mkdir -p $(case_dir)
	@if [ -f tests/cases/$*.tcl ]; then \
	  env $($(selftest_level)_ENV) FLOW_INPUT=$(FLOW_DIR)/$(selftest_level)/$(selftest_stage).odb \
	    FLOW_OUTPUT=$(case_dir)/bad $(PNR) tests/cases/$*.tcl > $(case_dir)/edit.log 2>&1 \
	    || { tail -5 $(case_dir)/edit.log; exit 1; }; \
	else \
	  mkdir -p $(dir $(settings_copy)); \
	  cp flow/$(selftest_level)/*.tcl $(dir $(settings_copy)); \
	  sed -f tests/cases/$*.sed flow/$(selftest_level)/settings.tcl > $(settings_copy); \
	  ! cmp -s flow/$(selftest_level)/settings.tcl $(settings_copy) || { echo "missed $*: the edit changed nothing"; exit 1; }; \
	fi
	@$(call caught,$(call floorplan_check,$(selftest_level),$(call selftest_def,5_dpl),$(call selftest_def,2_pdn),$(selftest_flow)),\
	  $(case_dir)/floorplan.log,$(expect.$*))

# ---------------------------------------------------------------- equivalence
$(addprefix selftest-,$(EQUIV_CASES)): selftest-%: eqi_port-gpl
	@rm -rf $(case_dir) && mkdir -p $(case_dir)
	@$(PYTHON) tests/cases/$*.py $(FLOW_DIR)/eqi_port/3_gpl.v $(case_dir)/bad.v > $(case_dir)/edit.log 2>&1 \
	  || { tail -5 $(case_dir)/edit.log; exit 1; }
	@$(MAKE) --no-print-directory -j1 equiv EQUIV_NETLIST=$(case_dir)/bad.v EQUIV_DIR=$(case_dir)/equiv \
	  > $(case_dir)/equiv.log 2>&1 || true
	@status=$$(cat $(case_dir)/equiv/status 2>/dev/null || echo none); \
	if [ "$$status" = 1 ]; then \
	  echo "caught $*: $$(grep -h 'Verdict' $(case_dir)/equiv/run.log | sed 's/^.*Verdict/Verdict/' | cut -c1-100)"; \
	else \
	  echo "missed $*: equivalence exit $$status, wanted 1"; tail -5 $(case_dir)/equiv.log; exit 1; \
	fi

# ---------------------------------------------------------------- all cases
check-selftest:
	@passed=0; failed=0; \
	for case in $(SELFTEST_CASES); do \
	  if $(MAKE) --no-print-directory -j1 selftest-$$case; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "selftest: $$passed caught, $$failed missed"; \
	[ $$failed -eq 0 ]
