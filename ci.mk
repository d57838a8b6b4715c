# ============================================================================
# ci.mk
# Step order, lanes and runner of make check
# ============================================================================

CI_STEP_DIR := $(CI_DIR)/steps

# ---------------------------------------------------------------- lanes
# CI_CORES is shared by four lanes that run side by side: the sign-off of the
# top (6 of 15 cores), the sign-off of the partition (6), the layout steps (2)
# and the self-test cases that read only the sources (2), whose two bench
# builds run side by side. The shares add up to one core more than CI_CORES,
# as each sign-off keeps only 3 to 4 of its cores busy on average. The flow
# steps also take the top lane's cores, which are idle until the top's power
# grid exists.
#
# With -j 6 a sign-off builds its bench, coverage and mutant models at the
# same time. With -j 4 it built them one after another, and the partition's
# run took 15 minutes instead of 10, so the two sign-offs get the larger
# shares although each keeps only 2 to 4 cores busy.

# $(call ci_part,expression): a share of at least one core
ci_part = $(shell n=$$(( $(1) )); echo $$(( n > 0 ? n : 1 )))

CI_CORES_SOURCES ?= 2
CI_CORES_LAYOUT  ?= $(call ci_part,$(CI_CORES) * 2 / 15)
CI_CORES_TOP     ?= $(call ci_part,($(CI_CORES) - $(CI_CORES_SOURCES) - $(CI_CORES_LAYOUT) + 1) / 2)
CI_CORES_PORT    ?= $(CI_CORES_TOP)
CI_CORES_FLOW    ?= $(call ci_part,$(CI_CORES_TOP) + $(CI_CORES_LAYOUT))

# Threads of each step's tool runs
ci.threads.signoff-port     := $(CI_CORES_PORT)
ci.threads.signoff-top      := $(CI_CORES_TOP)
ci.threads.flow-port        := $(CI_CORES_FLOW)
ci.threads.flow-top         := $(CI_CORES_FLOW)
ci.threads.selftest-sources := $(CI_CORES_SOURCES)

ci_threads = $(or $(ci.threads.$(1)),$(CI_CORES_LAYOUT))

ifndef CI_START
CI_START := $(shell date +%s)
endif

# ---------------------------------------------------------------- order
# A step starts when the steps named here have ended, whether they passed or
# not. The layout lane runs one step at a time. Where CI_STEPS leaves a step
# out, its own predecessors stand in for it.
ci.after.flow-top        := flow-port
ci.after.signoff-top     := flow-top
ci.after.layout-port     := flow-top
ci.after.equiv           := layout-port
ci.after.early-port      := equiv
ci.after.layout-top      := early-port
ci.after.early-top       := layout-top
ci.after.floorplan-port  := early-top
ci.after.floorplan-top   := floorplan-port
ci.after.selftest-layout := floorplan-top

ci_before = $(foreach step,$(ci.after.$(1)),$(if $(filter $(step),$(CI_STEPS)),$(step),$(call ci_before,$(step))))

# ---------------------------------------------------------------- layouts held as built
# Steps after the flow steps take these as they stand (make -o), so that no
# two makes walk the stages' hash rules at once. Later stages are built by the
# layout lane alone, one step at a time, and the self-test cases walk them
# each in turn.
CI_BUILT := $(TECH_DIR)/outputs.hash $(FLOW_DIR)/eqi_port/3_gpl.odb $(PLACED_VIEW_FILES) \
            $(FLOW_DIR)/eqi_top/2_pdn.odb

ci_held = $(if $(filter flow-% signoff-port selftest-sources,$(1)),,$(addprefix -o ,$(CI_BUILT)))

# ---------------------------------------------------------------- step runner
# A step's make gets neither the job server nor the output sync of the make
# that runs the steps.
ci_flags = $(filter-out -j% --jobserver% -O% --output-sync% --sync-mutex%,$(MAKEFLAGS))

# Cores used: CPU seconds of the step's processes over its wall time
ci_used = NR == 2 { for (i = 1; i <= 2; i++) { split($$i, part, /[ms]/); cpu += part[1] * 60 + part[2] } } \
          END { printf "%.1f", (wall > 0 ? cpu / wall : 0) }

# $(call ci_run,step): runs ci-STEP and writes its result line to STEP.txt.
# A step that cannot start, times out or exits non-zero fails.
define ci_run
start=$$(date +%s); at=$$((start - $(CI_START))); \
limit=$$(( $(CI_TIME_LIMIT) - at < $(CI_STEP_LIMIT) ? $(CI_TIME_LIMIT) - at : $(CI_STEP_LIMIT) )); \
cores=$(call ci_threads,$(1)); \
log=$(CI_STEP_DIR)/$(1).log; status=1; \
if [ $$limit -gt 0 ]; then \
  MAKEFLAGS="$(ci_flags)" timeout $$limit $(MAKE) --no-print-directory -j1 ci-$(1) PORT_VIEW_STAGE=placed \
    THREADS=$(call ci_threads,$(1)) SCAN_JOBS=$(call ci_threads,$(1)) $(call ci_held,$(1)) > $$log 2>&1; \
  status=$$?; \
  [ $$status -ne 124 ] || echo "ci: stopped after $$limit s" >> $$log; \
else \
  echo "ci: not started, $(CI_TIME_LIMIT) s of CI used" > $$log; \
fi; \
times > $(CI_STEP_DIR)/$(1).times; \
seconds=$$(( $$(date +%s) - start )); \
used=$$(awk -v wall=$$seconds '$(ci_used)' $(CI_STEP_DIR)/$(1).times); \
[ $$status -eq 0 ] && result=PASS || result=FAIL; \
echo "==== $(1), from $$at s on $$cores cores"; \
cat $$log; \
printf '==== %s %s, %d s, from %d s, %d cores pinned, %s used\n' $$result $(1) $$seconds $$at $$cores $$used \
  | tee $(CI_STEP_DIR)/$(1).txt
endef

define ci_step_rule
$(CI_STEP_DIR)/$(1).txt: $(foreach step,$(call ci_before,$(1)),$(CI_STEP_DIR)/$(step).txt)
	@$$(call ci_run,$(1))
endef

$(foreach step,$(CI_STEPS),$(eval $(call ci_step_rule,$(step))))

.PHONY: ci-steps
ci-steps: $(foreach step,$(CI_STEPS),$(CI_STEP_DIR)/$(step).txt)
