# ============================================================================
# Makefile
# Flow, continuous integration and sign-off of Mudstone-EQI
# ============================================================================

SHELL := /bin/bash

BUILD        ?= build
CI_DIR       ?= $(BUILD)/ci
SELFTEST_DIR ?= $(BUILD)/selftest
SIGNOFF      ?= signoff
PYTHON       ?= python3
OPENROAD     ?= openroad

include tools/tools.mk
include flow/flow.mk
include tools/equiv.mk
include model/model.mk
include tests/selftest.mk
include scripts/scan_shift.mk
include scripts/own_checks.mk
include tools/xcheck.mk
include flow/tech/fit.mk
include scripts/enables.mk

# The bench runs at the speed grade's period, with release 1.1's threshold
# runs beside the others.
BENCH_PERIOD ?= 1.000
BENCH_RUNS   ?= test=workload test=registers test=migration test=reclaim test=epoch test=mgmt_reset \
                test=core_reset test=random,seed=1 test=random,seed=2 test=random,seed=3,idle=8 \
                test=threshold_off test=threshold_edge

# The testbench's make include is not yet in every checkout.
-include tb/bench.mk
ifneq ($(wildcard tb/bench.mk),)
-include tools/sim.mk
endif

.DEFAULT_GOAL := place
.PHONY: check signoff model clean

# The placed netlist is written with its database.
$(FLOW_DIR)/eqi_port/3_gpl.v: $(FLOW_DIR)/eqi_port/3_gpl.odb ;

# ============================================================================
# Checks shared by CI and sign-off
# ============================================================================

# $(call verdict,command,log,accepted last lines): the command must exit 0
# and end on one of the accepted lines.
define verdict
mkdir -p $(dir $(2)); \
$(1) 2>&1 | tee $(2); status=$${PIPESTATUS[0]}; \
last=$$(grep -v '^[[:space:]]*$$' $(2) | tail -1); \
case "$$last" in $(3)) accepted=1 ;; *) accepted=0 ;; esac; \
if [ $$status -ne 0 ] || [ $$accepted -ne 1 ]; then echo "verdict: exit $$status on '$$last'"; exit 1; fi
endef

# $(call layout_checks,level): both modes, as each reads its own branch of
# the constraints
define layout_checks
mkdir -p $(CI_DIR)/checks; status=0; \
for mode in func shift; do \
  log=$(CI_DIR)/checks/$(1)_$$mode.log; \
  env $($(1)_ENV) SIGNOFF_MODE=$$mode FLOW_INPUT=$(FLOW_DIR)/$(1)/3_gpl.odb \
    FLOW_OUTPUT=$(CI_DIR)/checks/$(1)_$$mode $(PNR) flow/checks.tcl > $$log 2>&1 || status=1; \
  grep -E '^(PASS|FAIL|checks:|       )' $$log || tail -20 $$log; \
done; \
exit $$status
endef

# $(call floorplan_check,level,placed DEF,start DEF,layout scripts)
floorplan_check = $(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py --level $(1) \
                  --tech $(TECH_DIR)/tech.mk --limits signoff/$(1).limits.toml --flow $(4) --placed $(2) \
                  $(if $(filter eqi_port,$(1)),--start $(3),--lef $(TOP_BLOCK_VIEWS)/eqi_port.lef)

# ============================================================================
# Continuous integration
# ============================================================================
# make check runs the steps side by side in the order and on the cores that
# ci.mk gives them, each in a make of its own, and ends with the count. A step
# gets at most CI_STEP_LIMIT seconds, and none starts after CI_TIME_LIMIT,
# which stays under the CI job's own limit. CI_CORES is the machine's share
# for the whole run.

CI_CORES          ?= 15
CI_SIGNOFF_CHECKS ?= lock,design,bench,mutants,coverage
CI_STEP_LIMIT     ?= 3600
CI_TIME_LIMIT     ?= 10200
CI_STEPS          ?= signoff-port flow-port flow-top signoff-top layout-port equiv early-port \
                     layout-top early-top floorplan-port floorplan-top selftest-sources selftest-layout \
                     enables

include ci.mk

check:
	@rm -rf $(CI_STEP_DIR); mkdir -p $(CI_STEP_DIR); start=$$(date +%s); \
	echo "==== $(words $(CI_STEPS)) steps on $(CI_CORES) cores: top $(CI_CORES_TOP), partition $(CI_CORES_PORT), layout $(CI_CORES_LAYOUT), source self-tests $(CI_CORES_SOURCES)"; \
	MAKEFLAGS="$(ci_flags)" $(MAKE) --no-print-directory -j$(words $(CI_STEPS)) --output-sync=target ci-steps CI_START=$$start; \
	echo "==== steps"; \
	for step in $(CI_STEPS); do \
	  cat $(CI_STEP_DIR)/$$step.txt 2>/dev/null || echo "==== FAIL $$step, no result"; \
	done | tee $(CI_DIR)/steps.txt; \
	passed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  if grep -q "^==== PASS $$step," $(CI_DIR)/steps.txt; then passed=$$((passed + 1)); else failures="$$failures $$step"; fi; \
	done; \
	failed=$$(( $(words $(CI_STEPS)) - passed )); \
	echo "==== all steps in $$(( $$(date +%s) - start )) s"; \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ---------------------------------------------------------------- sign-off, sources only
.PHONY: ci-signoff-port ci-signoff-top
ci-signoff-port:
	@$(call verdict,$(SIGNOFF) run signoff/eqi_port.toml --only $(CI_SIGNOFF_CHECKS) -j $(THREADS) \
	  --out $(CI_DIR)/signoff-port,$(CI_DIR)/signoff-port.log,"SIGNOFF PARTIAL"*|"SIGNOFF OPEN"*)

# The top's configuration reads the bump points that its power grid stage
# writes.
ci-signoff-top: $(FLOW_DIR)/eqi_top/2_pdn.odb
	@$(call verdict,$(SIGNOFF) run signoff/eqi_top.toml --only $(CI_SIGNOFF_CHECKS) -j $(THREADS) \
	  --out $(CI_DIR)/signoff-top,$(CI_DIR)/signoff-top.log,"SIGNOFF PARTIAL"*|"SIGNOFF OPEN"*)

# The enable check of the partition, and its two mutant cases
.PHONY: ci-enables
ci-enables:
	@$(MAKE) --no-print-directory enables enables-selftest

# ---------------------------------------------------------------- layout of both levels
# The top's flow step ends at its power grid, which the top's sign-off
# reads, on views of the placed partition. The layout lane places the top.
.PHONY: ci-flow-port ci-flow-top ci-layout-port ci-layout-top ci-equiv
ci-flow-port: eqi_port-gpl

ci-flow-top: eqi_top-pdn

ci-layout-port: eqi_port-gpl
	@$(call layout_checks,eqi_port)

ci-layout-top: eqi_top-gpl
	@$(call layout_checks,eqi_top)

ci-equiv: equiv

# ---------------------------------------------------------------- early sign-off of each placed level
EARLY_PORT ?= $(FLOW_DIR)/eqi_port/5_dpl.def
EARLY_TOP  ?= $(FLOW_DIR)/eqi_top/5_dpl.def

.PHONY: ci-early-port ci-early-top
ci-early-port: eqi_port-dpl
	@$(call verdict,$(SIGNOFF) run signoff/eqi_port.toml --early $(EARLY_PORT) -j $(THREADS) \
	  --out $(CI_DIR)/early-port,$(CI_DIR)/early-port.log,"SIGNOFF PARTIAL"*)

# The top's configuration names the routed partition's views, which this
# step builds in the layout lane.
ci-early-top: eqi_top-dpl $(PORT_VIEW_FILES)
	@$(call verdict,$(SIGNOFF) run signoff/eqi_top.toml --early $(EARLY_TOP) -j $(THREADS) \
	  --out $(CI_DIR)/early-top,$(CI_DIR)/early-top.log,"SIGNOFF PARTIAL"*)

# ---------------------------------------------------------------- floorplan and scan rules
.PHONY: ci-floorplan-port ci-floorplan-top
ci-floorplan-port: eqi_port-dpl
	@$(call floorplan_check,eqi_port,$(FLOW_DIR)/eqi_port/5_dpl.def,$(FLOW_DIR)/eqi_port/2_pdn.def,flow) \
	  2>&1 | grep -v '^\[INFO\|^\[WARNING ORD-0039\|^read \|generated-by'; exit $${PIPESTATUS[0]}

ci-floorplan-top: eqi_top-dpl
	@$(call floorplan_check,eqi_top,$(FLOW_DIR)/eqi_top/5_dpl.def,,flow) \
	  2>&1 | grep -v '^\[INFO\|^\[WARNING ORD-0039\|^read \|generated-by'; exit $${PIPESTATUS[0]}

# ---------------------------------------------------------------- self-test cases
# The cases that read only the sources run from the start of CI, the others
# once both levels are placed. Together they are every case of check-selftest.
# The two bench cases each build the bench, so they run beside each other and
# beside the other cases.
comma               := ,
CI_SOURCE_GROUPS    := bench_scan_fault bench_open_window xcheck_short_reset,xcheck_forced_unknown,gate_short_margin
CI_SELFTEST_SOURCES := $(subst $(comma), ,$(CI_SOURCE_GROUPS))

.PHONY: ci-selftest-sources ci-selftest-layout

ci-selftest-sources:
	@mkdir -p $(CI_DIR)/sources; pids=""; \
	for group in $(CI_SOURCE_GROUPS); do \
	  $(MAKE) --no-print-directory check-selftest SELFTEST_CASES="$${group//,/ }" > $(CI_DIR)/sources/$$group.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(CI_DIR)/sources/*.log; \
	[ $$status -eq 0 ]

ci-selftest-layout:
	@$(MAKE) --no-print-directory check-selftest SELFTEST_CASES="$(filter-out $(CI_SELFTEST_SOURCES),$(SELFTEST_CASES))"

# ============================================================================
# Sign-off
# ============================================================================
# Both levels to GDS, whole runs of both configurations, one at a time, then
# the project's own scripts. Only SIGNOFF PASS counts for a configuration.

SIGNOFF_ITEMS := eqi_port eqi_top floorplan-port floorplan-top scan-shift-port scan-shift-top xcheck \
                 flat-timing layout-figures hold-cells hold-shift slvt-share correlation stage-gates selftest-routed \
                 ir-map enables enables-selftest

signoff: layout eqi_port-abstract
	@passed=0; failed=0; \
	for item in $(SIGNOFF_ITEMS); do \
	  if $(MAKE) --no-print-directory -j1 signoff-$$item; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "==== FAIL $$item"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: $(addprefix signoff-,$(SIGNOFF_ITEMS))
signoff-eqi_port signoff-eqi_top: signoff-%:
	@$(call verdict,$(SIGNOFF) run signoff/$*.toml -j $(THREADS),$(BUILD)/signoff/$*.log,"SIGNOFF PASS"*)

signoff-floorplan-port: ci-floorplan-port
signoff-floorplan-top: ci-floorplan-top

# The project's own scripts, on the routed levels and sign-off's results
$(addprefix signoff-,scan-shift-port scan-shift-top xcheck flat-timing layout-figures hold-cells hold-shift slvt-share correlation \
  stage-gates ir-map enables enables-selftest): signoff-%: %

# The self-test cases that need both levels signed off
signoff-selftest-routed: check-selftest-routed

# ============================================================================
# Cleaning
# ============================================================================

clean: $(if $(wildcard tb/bench.mk),bench-clean)
	rm -rf $(TECH_DIR) $(FLOW_DIR) $(CI_DIR) $(SELFTEST_DIR) $(BUILD)/signoff $(MODEL_DIR)
