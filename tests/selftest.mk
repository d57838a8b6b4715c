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

# ============================================================================
# Flat timing, layout figures, SLVT, correlation and stage gates
# ============================================================================
# These cases start from the placed levels, so they run before any routing,
# but for the correlation's, which need the partition's global-route and
# detailed-route databases. Each check script is seen to fail on one spoiled
# input: the top's constraints, a layout edit, a DEF edit, a set of gate
# files or a wire table.

OWN_DIR ?= $(BUILD)/own
OWN_CASES := flat_fast_clock fig_slow_clock_root fig_hold_cells slvt_share_high slvt_flops gate_short_margin
SELFTEST_CASES += $(OWN_CASES)

expect.flat_fast_clock     := setup_func_SS
expect.fig_slow_clock_root := insertion_delay
expect.fig_hold_cells      := hold_cells
expect.slvt_share_high     := slvt_share_eqi_port
expect.slvt_flops          := slvt_sequential_eqi_port
expect.gate_short_margin   := gate_eqi_port_place

PORT_PLACED := $(FLOW_DIR)/eqi_port/5_dpl.odb
OWN_PLACED  := $(OWN_DIR)/placed/eqi_port/layout/final.v $(OWN_DIR)/placed/eqi_top/layout/final.v

.PHONY: $(addprefix selftest-,$(OWN_CASES))

# ---------------------------------------------------------------- flat timing
selftest-flat_fast_clock: selftest-%: $(OWN_PLACED)
	@rm -rf $(case_dir) && mkdir -p $(case_dir)
	@sed -f tests/cases/$*.sed constraints/eqi_top.sdc > $(case_dir)/bad.sdc
	@! cmp -s constraints/eqi_top.sdc $(case_dir)/bad.sdc || { echo "missed $*: the edit changed nothing"; exit 1; }
	@$(call caught,env TECH_TCL=$(TECH_DIR)/tech.tcl THREADS=$(THREADS) FLAT_PNR="$(PNR)" FLAT_OUT=$(case_dir)/flat \
	  FLAT_TOP=$(OWN_DIR)/placed/eqi_top FLAT_PORT=$(OWN_DIR)/placed/eqi_port FLAT_SDC=$(case_dir)/bad.sdc \
	  FLAT_CLOCKS=ideal FLAT_UNANNOTATED_PCT=5 FLAT_MODES=func FLAT_CORNERS=SS \
	  $(PNR) scripts/flat_timing.tcl,$(case_dir)/flat.log,$(expect.$*))

# ---------------------------------------------------------------- layout figures
selftest-fig_slow_clock_root: selftest-%: $(PORT_PLACED)
	@rm -rf $(case_dir) && mkdir -p $(case_dir)
	@env $(eqi_port_ENV) FLOW_INPUT=$(PORT_PLACED) FLOW_OUTPUT=$(case_dir)/bad \
	  $(PNR) tests/cases/$*.tcl > $(case_dir)/edit.log 2>&1 || { tail -5 $(case_dir)/edit.log; exit 1; }
	@$(call caught,env $(eqi_port_ENV) FLOW_INPUT=$(case_dir)/bad.odb FLOW_OUTPUT=$(case_dir)/figures \
	  FIGURES_PARASITICS=placement $(PNR) scripts/layout_figures.tcl,$(case_dir)/figures.log,$(expect.$*))

# The top's bound on hold cells, on its placed database
TOP_PLACED := $(FLOW_DIR)/eqi_top/5_dpl.odb

selftest-fig_hold_cells: selftest-%: $(TOP_PLACED)
	@rm -rf $(case_dir) && mkdir -p $(case_dir)
	@env $(eqi_top_ENV) FLOW_INPUT=$(TOP_PLACED) FLOW_OUTPUT=$(case_dir)/bad \
	  $(PNR) tests/cases/$*.tcl > $(case_dir)/edit.log 2>&1 || { tail -5 $(case_dir)/edit.log; exit 1; }
	@$(call caught,env $(eqi_top_ENV) FLOW_INPUT=$(case_dir)/bad.odb FLOW_OUTPUT=$(case_dir)/figures \
	  FIGURES_PARASITICS=placement $(PNR) scripts/layout_figures.tcl,$(case_dir)/figures.log,$(expect.$*))

# ---------------------------------------------------------------- SLVT share
selftest-slvt_share_high selftest-slvt_flops: selftest-%: $(PORT_PLACED)
	@rm -rf $(case_dir) && mkdir -p $(case_dir)
	@$(PYTHON) tests/cases/$*.py $(FLOW_DIR)/eqi_port/5_dpl.def $(case_dir)/bad.def > $(case_dir)/edit.log 2>&1 \
	  || { tail -5 $(case_dir)/edit.log; exit 1; }
	@$(call caught,$(PYTHON) scripts/slvt_share.py --tech $(TECH_DIR)/tech.mk --def eqi_port=$(case_dir)/bad.def,\
	  $(case_dir)/slvt.log,$(expect.$*))

# ---------------------------------------------------------------- correlation
# corr_heavy_wires estimates the global routes with four times the layer
# capacitances. corr_other_netlist resizes one buffer of the detailed-routed
# database, so the two netlists differ. An empty CORRELATION_CASE_INPUTS
# takes the databases as they are.
CORRELATION_CASE_INPUTS ?= eqi_port-drt
CORRELATION_CASES       := corr_heavy_wires corr_other_netlist
SELFTEST_CASES          += $(CORRELATION_CASES)

expect.corr_heavy_wires   := correlation
expect.corr_other_netlist := same_netlist
grt_tech.corr_heavy_wires  = TECH_TCL=$(case_dir)/bad.tech.tcl
routed.corr_heavy_wires    = $(FLOW_DIR)/eqi_port/8_drt.odb
routed.corr_other_netlist  = $(case_dir)/bad.odb

correlation_case = env $(eqi_port_ENV) FLOW_OUTPUT=$(case_dir)/correlation/session \
                   CORRELATION_DIR=$(case_dir)/correlation $(1) $(PNR) scripts/correlation.tcl

.PHONY: $(addprefix selftest-,$(CORRELATION_CASES))
$(addprefix selftest-,$(CORRELATION_CASES)): selftest-%: $(CORRELATION_CASE_INPUTS)
	@rm -rf $(case_dir) && mkdir -p $(case_dir)
	@env $(eqi_port_ENV) FLOW_INPUT=$(FLOW_DIR)/eqi_port/8_drt.odb FLOW_OUTPUT=$(case_dir)/bad \
	  $(PNR) tests/cases/$*.tcl > $(case_dir)/edit.log 2>&1 || { tail -5 $(case_dir)/edit.log; exit 1; }
	@$(call correlation_case,$(grt_tech.$*) CORRELATION_STAGE=grt FLOW_INPUT=$(FLOW_DIR)/eqi_port/7_grt.odb) \
	  > $(case_dir)/grt.log 2>&1 || { tail -5 $(case_dir)/grt.log; exit 1; }
	@$(call caught,$(call correlation_case,CORRELATION_STAGE=routed FLOW_INPUT=$(routed.$*)),\
	  $(case_dir)/correlation.log,$(expect.$*))

# ---------------------------------------------------------------- stage gates
selftest-gate_short_margin: selftest-%:
	@rm -rf $(case_dir) && mkdir -p $(case_dir)
	@$(PYTHON) tests/cases/$*.py $(case_dir) > $(case_dir)/edit.log 2>&1 || { tail -5 $(case_dir)/edit.log; exit 1; }
	@$(call caught,$(PYTHON) scripts/stage_gates.py --level eqi_port $(case_dir)/reports $(case_dir)/report.json,\
	  $(case_dir)/gates.log,$(expect.$*))

# ============================================================================
# Scan shift and four-state reset
# ============================================================================

# ---------------------------------------------------------------- scan shift
# A scan case edits the partition's netlist (SCAN_PORT_NETLIST) and must end
# in SCAN FAIL with the expected chain failed.
SCAN_CASES := scan_chain_swap scan_enable_tied

expect.scan_chain_swap  := chain 2 .*starts at scan_in\[5\]
expect.scan_enable_tied := chain [0-9]+ .*matches scan_in at no shift

$(addprefix selftest-,$(SCAN_CASES)): selftest-%: eqi_port-final
	@rm -rf $(case_dir) && mkdir -p $(case_dir)
	@$(PYTHON) tests/cases/$*.py $(SCAN_PORT_NETLIST) $(case_dir)/bad.v > $(case_dir)/edit.log 2>&1 \
	  || { tail -5 $(case_dir)/edit.log; exit 1; }
	@status=0; ( $(call scan_shift,eqi_port,$(case_dir)/bad.v,$(case_dir)/scan) ) > /dev/null 2>&1 || status=$$?; \
	last=$$(tail -1 $(case_dir)/scan.log 2>/dev/null); \
	if [ $$status -ne 0 ] && [ "$$last" = "SCAN FAIL" ] && grep -Eq '^FAIL +$(expect.$*)' $(case_dir)/scan.log; then \
	  echo "caught $*: $$(grep -E '^FAIL +$(expect.$*)' $(case_dir)/scan.log | head -1 | tr -s ' ')"; \
	else \
	  echo "missed $*: exit $$status, '$$last' and no FAIL $(expect.$*) in $(case_dir)/scan.log"; \
	  tail -5 $(case_dir)/scan.log 2>/dev/null; exit 1; \
	fi

# ---------------------------------------------------------------- four-state reset
# A reset case runs the top's bench with the case's plusargs and must end in
# XCHECK FAIL with the expected unknown reported.
XCHECK_CASES := xcheck_short_reset xcheck_forced_unknown

expect.xcheck_short_reset    := unknown:
expect.xcheck_forced_unknown := unknown: hold_mask\[5\]

$(addprefix selftest-,$(XCHECK_CASES)): selftest-%:
	@rm -rf $(case_dir) && mkdir -p $(case_dir)
	@status=0; ( $(call xcheck_run,eqi_top,$(case_dir),$$(grep -v '^#' tests/cases/$*.args)) ) \
	  > $(case_dir)/xcheck.log 2>&1 || status=$$?; \
	last=$$(grep -v '^- ' $(case_dir)/eqi_top.log 2>/dev/null | grep -v '^\s*$$' | tail -1); \
	if [ $$status -ne 0 ] && [ "$$last" = "XCHECK FAIL" ] && grep -Eq '^$(expect.$*)' $(case_dir)/eqi_top.log; then \
	  echo "caught $*: $$(grep -E '^$(expect.$*)' $(case_dir)/eqi_top.log | head -1)"; \
	else \
	  echo "missed $*: exit $$status, '$$last' and no $(expect.$*) in $(case_dir)/eqi_top.log"; \
	  tail -5 $(case_dir)/eqi_top.log 2>/dev/null; exit 1; \
	fi

SELFTEST_CASES += $(SCAN_CASES) $(XCHECK_CASES)

.PHONY: $(addprefix selftest-,$(SCAN_CASES) $(XCHECK_CASES))

# ============================================================================
# Testbench
# ============================================================================
# The scan-port check of the testbench: scan_in changes in every run while
# scan_en is low, and the case raises scan_en for a few cycles, which must
# end the run in BENCH FAIL.

BENCH_CASES := bench_scan_fault bench_open_window
SELFTEST_CASES += $(BENCH_CASES)

# The cases build the bench without the simulator's gate optimization and
# compile it unoptimized: the bench's inlined test tasks make the gate stage
# take most of the conversion and one generated file most of the compile.
# The model computes the same, and builds in about 140 s instead of 1,500.
SELFTEST_BENCH_FLAGS = $(VERILATOR_FLAGS) -fno-gate -MAKEFLAGS OPT_FAST=-O0

.PHONY: $(addprefix selftest-,$(BENCH_CASES))
selftest-bench_scan_fault: selftest-%:
	@rm -rf $(case_dir) && mkdir -p $(case_dir)
	@$(MAKE) --no-print-directory bench-build BENCH_DIR=$(case_dir) VERILATOR_FLAGS="$(SELFTEST_BENCH_FLAGS)" \
	  > $(case_dir)/build.log 2>&1 || { tail -5 $(case_dir)/build.log; exit 1; }
	@$(case_dir)/obj/V$(BENCH_TOP) $$(grep -v '^#' tests/cases/$*.args) +period_ns=$(BENCH_PERIOD) > $(case_dir)/bench.log 2>&1 || true
	@verdict=$$(grep -v '^- ' $(case_dir)/bench.log | tail -1); \
	case "$$verdict" in "BENCH FAIL"*) echo "caught $*: $$(echo $$verdict | cut -c1-100)" ;; \
	  *) echo "missed $*: last line '$$verdict'"; exit 1 ;; esac

# ---------------------------------------------------------------- open window
# The bench runs on a copy of the RTL in which the case's sed script changes
# one line of $(file.bench_open_window). The run must end in BENCH FAIL with
# the open-window check as its first error and no error of another check.
file.bench_open_window   := rtl/eqi_mgmt_rx.sv
expect.bench_open_window := mgmt_window

selftest-bench_open_window: selftest-%:
	@rm -rf $(case_dir) && mkdir -p $(case_dir)/rtl
	@cp rtl/*.sv $(case_dir)/rtl/
	@sed -f tests/cases/$*.sed $(file.$*) > $(case_dir)/$(file.$*)
	@! cmp -s $(file.$*) $(case_dir)/$(file.$*) || { echo "missed $*: the edit changed nothing"; exit 1; }
	@$(MAKE) --no-print-directory bench-build BENCH_DIR=$(case_dir) VERILATOR_FLAGS="$(SELFTEST_BENCH_FLAGS)" \
	  BENCH_RTL="$(patsubst rtl/%,$(case_dir)/rtl/%,$(BENCH_RTL))" > $(case_dir)/build.log 2>&1 \
	  || { tail -5 $(case_dir)/build.log; exit 1; }
	@$(case_dir)/obj/V$(BENCH_TOP) $$(grep -v '^#' tests/cases/$*.args) +period_ns=$(BENCH_PERIOD) \
	  > $(case_dir)/bench.log 2>&1 || true
	@verdict=$$(grep -v '^- ' $(case_dir)/bench.log | tail -1); \
	others=$$(grep '^ERROR ' $(case_dir)/bench.log | grep -v '^ERROR $(expect.$*) ' | head -1); \
	case "$$verdict" in \
	  "BENCH FAIL "*" first $(expect.$*): "*) ;; \
	  *) echo "missed $*: last line '$$verdict'"; exit 1 ;; \
	esac; \
	if [ -n "$$others" ]; then echo "missed $*: another check failed: $$others"; exit 1; fi; \
	echo "caught $*: $$(grep -m1 '^ERROR $(expect.$*) ' $(case_dir)/bench.log | cut -c7-140)"

# ============================================================================
# Hand-off views and constraints
# ============================================================================
# The constraints and timing-view cases start from the routed partition,
# which the top's placement needs for its views, the abstract case from the
# placed top. Each check must pass on the unspoiled files before the case
# spoils one of them.

HANDOFF_CASES := handoff_input_delay handoff_no_tree_arc handoff_chip_track
SELFTEST_CASES += $(HANDOFF_CASES)

expect.handoff_input_delay := eqi_port_func_ss
expect.handoff_no_tree_arc := clock_tree_eqi_port_ss_core_clk
expect.handoff_chip_track  := chip_tracks_eqi_top

file.handoff_input_delay := eqi_port/eqi_port_func_ss.sdc
file.handoff_no_tree_arc := eqi_port/eqi_port_ss.lib
file.handoff_chip_track  := eqi_top/eqi_top.lef

.PHONY: $(addprefix selftest-,$(HANDOFF_CASES))

# $(call handoff_spoil,check command): the check on the unspoiled files, the
# case's edit, then the check again, which must fail
define handoff_spoil
@$(1) > $(case_dir)/good.log 2>&1 || { echo "missed $*: the unspoiled files fail"; tail -5 $(case_dir)/good.log; exit 1; }
@sed -f tests/cases/$*.sed $(case_dir)/handoff/$(file.$*) > $(case_dir)/bad
@! cmp -s $(case_dir)/handoff/$(file.$*) $(case_dir)/bad || { echo "missed $*: the edit changed nothing"; exit 1; }
@mv $(case_dir)/bad $(case_dir)/handoff/$(file.$*)
@$(call caught,$(1),$(case_dir)/check.log,$(expect.$*))
endef

# ---------------------------------------------------------------- constraints
selftest-handoff_input_delay: selftest-%: $(PORT_VIEWS)/eqi_port.lef
	@rm -rf $(case_dir) && mkdir -p $(case_dir)/handoff/eqi_port
	@cp $(FLOW_DIR)/eqi_port/final.v $(case_dir)/handoff/eqi_port/eqi_port.v
	@cp $(FLOW_DIR)/eqi_port/final.spef $(case_dir)/handoff/eqi_port/eqi_port.spef
	@env TECH_TCL=$(TECH_DIR)/tech.tcl THREADS=$(THREADS) SIGNOFF_MODE=func HANDOFF_LEVEL=eqi_port HANDOFF_MODE=func \
	  HANDOFF_CORNER=ss HANDOFF_CONSTRAINTS=constraints/eqi_port.sdc HANDOFF_DB=$(FLOW_DIR)/eqi_port/final.odb \
	  HANDOFF_SPEF=$(FLOW_DIR)/eqi_port/final.spef HANDOFF_OUT=$(case_dir)/handoff/$(file.$*) \
	  $(PNR) scripts/handoff_sdc.tcl > $(case_dir)/sdc.log 2>&1 || { tail -5 $(case_dir)/sdc.log; exit 1; }
	$(call handoff_spoil,$(call handoff_timing_check,$(case_dir)/handoff,$(case_dir)/timing,eqi_port,func,ss))

# ---------------------------------------------------------------- timing view
selftest-handoff_no_tree_arc: selftest-%: $(PORT_VIEWS)/eqi_port.lef
	@rm -rf $(case_dir) && mkdir -p $(case_dir)/handoff/eqi_port
	@cp $(PORT_VIEWS)/eqi_port.lef $(PORT_VIEWS)/eqi_port_ss.lib $(case_dir)/handoff/eqi_port/
	$(call handoff_spoil,$(call handoff_views_check,$(case_dir)/handoff,eqi_port,ss))

# ---------------------------------------------------------------- abstract
# The top's abstract from its placed database, read without timing views,
# whose clock-tree arcs need a built tree.
selftest-handoff_chip_track: selftest-%: eqi_top-dpl
	@rm -rf $(case_dir) && mkdir -p $(case_dir)/handoff/eqi_top
	@sed '/^ *set_driving_cell/d' constraints/eqi_top.sdc > $(case_dir)/views.sdc
	@env $(eqi_top_ENV) FLOW_CORNERS=ss FLOW_CLOCKS_BUILT=1 SDC_FOR_VIEWS=1 FLOW_SDC=$(case_dir)/views.sdc \
	  FLOW_INPUT=$(FLOW_DIR)/eqi_top/5_dpl.odb FLOW_OUTPUT=$(case_dir)/views FLOW_VIEWS=$(case_dir)/handoff/eqi_top \
	  $(PNR) flow/top_views.tcl > $(case_dir)/views.log 2>&1 || { tail -5 $(case_dir)/views.log; exit 1; }
	$(call handoff_spoil,$(call handoff_views_check,$(case_dir)/handoff,eqi_top,))

# ============================================================================
# Cases on the signed-off levels
# ============================================================================
# The clock arrival check of flat timing needs built trees, so its case reads
# the sign-off's netlists and parasitics of both routed levels, with the
# partition's netlist spoiled. make signoff runs it after the sign-off; CI,
# which routes neither level whole, does not.

ROUTED_CASES := flat_late_partition_clock flat_other_reference hold_shift_no_margin
expect.flat_late_partition_clock := arrival_func_SS
expect.flat_other_reference      := reference_func_SS
expect.hold_shift_no_margin      := shift_ff

.PHONY: check-selftest-routed $(addprefix selftest-,$(ROUTED_CASES))

check-selftest-routed:
	@$(MAKE) --no-print-directory check-selftest SELFTEST_CASES="$(ROUTED_CASES)"

selftest-flat_late_partition_clock: selftest-%:
	@rm -rf $(case_dir) && mkdir -p $(case_dir)/port/layout $(case_dir)/port/parasitics
	@$(PYTHON) tests/cases/$*.py $(SIGNOFF_OUT)/eqi_port/layout/final.v $(case_dir)/port/layout/final.v
	@cp $(SIGNOFF_OUT)/eqi_port/parasitics/SS.spef $(case_dir)/port/parasitics/SS.spef
	@$(call caught,env TECH_TCL=$(TECH_DIR)/tech.tcl THREADS=$(THREADS) FLAT_PNR="$(PNR)" FLAT_OUT=$(case_dir)/flat \
	  FLAT_TOP=$(SIGNOFF_OUT)/eqi_top FLAT_PORT=$(case_dir)/port FLAT_MODES=func FLAT_CORNERS=SS \
	  $(PNR) scripts/flat_timing.tcl,$(case_dir)/flat.log,$(expect.$*))

# A repair margin of zero against the top's measured shift
selftest-hold_shift_no_margin: selftest-%:
	@rm -rf $(case_dir) && mkdir -p $(case_dir)
	@$(call caught,$(call hold_shift,eqi_top,SHIFT_OUT=$(case_dir)/shift SHIFT_CORNERS=ff SHIFT_MARGIN=0),$(case_dir)/shift.log,$(expect.$*))

# The top's sign-off constraints spoiled to name another reference register,
# which the flat run's own reference must not match
selftest-flat_other_reference: selftest-%:
	@rm -rf $(case_dir) && mkdir -p $(case_dir)/top/timing/func/SS
	@ln -s $(abspath $(SIGNOFF_OUT)/eqi_top/layout) $(abspath $(SIGNOFF_OUT)/eqi_top/parasitics) $(case_dir)/top/
	@sed -f tests/cases/$*.sed $(SIGNOFF_OUT)/eqi_top/timing/func/SS/effective.sdc > $(case_dir)/top/timing/func/SS/effective.sdc
	@! cmp -s $(SIGNOFF_OUT)/eqi_top/timing/func/SS/effective.sdc $(case_dir)/top/timing/func/SS/effective.sdc \
	  || { echo "missed $*: the edit changed nothing"; exit 1; }
	@$(call caught,env TECH_TCL=$(TECH_DIR)/tech.tcl THREADS=$(THREADS) FLAT_PNR="$(PNR)" FLAT_OUT=$(case_dir)/flat \
	  FLAT_TOP=$(case_dir)/top FLAT_PORT=$(SIGNOFF_OUT)/eqi_port FLAT_MODES=func FLAT_CORNERS=SS \
	  $(PNR) scripts/flat_timing.tcl,$(case_dir)/flat.log,$(expect.$*))
