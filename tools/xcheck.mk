# ============================================================================
# xcheck.mk
# Four-state reset check of both levels in Poppy
# ============================================================================

XCHECK_TOOL   ?= poppy
XCHECK_DIR    ?= $(BUILD)/xcheck
XCHECK_WALL   ?= 1800
XCHECK_LEVELS ?= eqi_port eqi_top
XCHECK_ARGS   ?=
XCHECK_RTL    ?= rtl/eqi_pkg.sv \
                 $(filter-out rtl/eqi_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
                 models/fakeregfile_128x64.sv \
                 tb/cells/ICGx2_ASAP7_75t_L.sv

xcheck_bench.eqi_port := eqi_xcheck_port
xcheck_bench.eqi_top  := eqi_xcheck_top

.PHONY: xcheck xcheck-port xcheck-top

# ---------------------------------------------------------------- one level
# $(call xcheck_run,level,folder,plusargs): passes on exit 0 with XCHECK PASS
# as the last line other than the simulator's own report.
define xcheck_run
mkdir -p $(2); \
printf '%s\n' -Irtl -Itb --timescale 1ns/1ps $(XCHECK_RTL) tb/xcheck/$(xcheck_bench.$(1)).sv > $(2)/$(1).f; \
start=$$(date +%s.%N); status=0; \
timeout $(XCHECK_WALL) $(XCHECK_TOOL) sim -f $(2)/$(1).f --top $(xcheck_bench.$(1)) $(3) \
  > $(2)/$(1).log 2>&1 || status=$$?; \
verdict=$$(grep -v '^- ' $(2)/$(1).log | grep -v '^\s*$$' | tail -1); \
grep -E '^(unknown|error|xcheck):' $(2)/$(1).log; \
printf '%-9s %-14s exit %d, %.1f s\n' $(1) "$$verdict" $$status $$(echo "$$(date +%s.%N) - $$start" | bc); \
[ $$status -eq 0 ] && [ "$$verdict" = "XCHECK PASS" ]
endef

xcheck-port:
	@$(call xcheck_run,eqi_port,$(XCHECK_DIR),$(XCHECK_ARGS))

xcheck-top:
	@$(call xcheck_run,eqi_top,$(XCHECK_DIR),$(XCHECK_ARGS))

# ---------------------------------------------------------------- both levels
# Every level runs whatever the one before it gave.
xcheck:
	@failed=0; \
	$(foreach level,$(XCHECK_LEVELS),( $(call xcheck_run,$(level),$(XCHECK_DIR),$(XCHECK_ARGS)) ) || failed=$$((failed + 1));) \
	if [ $$failed -eq 0 ]; then echo "XCHECK PASS"; else echo "XCHECK FAIL: $$failed of $(words $(XCHECK_LEVELS)) levels"; fi; \
	[ $$failed -eq 0 ]
