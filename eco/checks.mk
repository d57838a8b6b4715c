# ============================================================================
# checks.mk
# The project's own checks on the pipe of release 2.1
# ============================================================================
# The same scripts as for release 2.0.1, on the ECO'd partition (sign-off
# results in build/signoff/eqi_port_eco) and the top with its views
# (build/signoff/eqi_top_eco). The top's own layout is release 2.0.1's.

ECO_OWN    := $(OWN_DIR)/eco
ECO_CHECKS := eco-cases-release eco-scan-shift eco-xcheck eco-flat-timing eco-hold-shift eco-layout-figures eco-slvt-share \
              eco-correlation eco-ir-map eco-enables eco-hold-loop
ECO_TOP_ENV = $(subst FLOW_BLOCK_VIEWS=$(TOP_BLOCK_VIEWS)/eqi_port,FLOW_BLOCK_VIEWS=$(ECO_VIEWS)/eqi_port,$(eqi_top_ENV))

.PHONY: eco-checks $(ECO_CHECKS)

eco-checks:
	@passed=0; failed=0; \
	for check in $(ECO_CHECKS); do \
	  echo "==== $$check"; \
	  if $(MAKE) --no-print-directory -j1 $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "==== FAIL $$check"; fi; \
	done; \
	echo "ECO checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ---------------------------------------------------------------- flush cases on release 2.0.1
# The patched bench on release 2.0.1's RTL: the run that holds the flush
# cases must end in BENCH FAIL. The model is built as the self-test cases
# build theirs.
ECO_RELEASE_RUN ?= test=core_reset

eco-cases-release: $(ECO_TREE)/applied.txt
	@rm -rf $(ECO_OWN)/release_bench; mkdir -p $(ECO_OWN)/release_bench; \
	$(MAKE) --no-print-directory eco-bench ECO_BENCH_RTL=rtl ECO_BENCH_DIR=$(ECO_OWN)/release_bench BENCH_RUNS=$(ECO_RELEASE_RUN) \
	  ECO_BENCH_FLAGS="-fno-gate -MAKEFLAGS OPT_FAST=-O0" > $(ECO_OWN)/release_bench/bench.log 2>&1; \
	verdict=$$(grep -v '^- ' $(ECO_OWN)/release_bench/logs/$$(echo $(ECO_RELEASE_RUN) | tr '=,' '-_').log 2>/dev/null | tail -1); \
	case "$$verdict" in \
	  "BENCH FAIL"*) echo "caught: release 2.0.1's RTL fails the flush cases: $$(echo "$$verdict" | cut -c1-120)" ;; \
	  *) echo "missed: release 2.0.1's RTL ends '$$verdict'"; tail -5 $(ECO_OWN)/release_bench/bench.log; exit 1 ;; \
	esac

# ---------------------------------------------------------------- scan shift through every chain
eco-scan-shift:
	@$(MAKE) --no-print-directory scan-shift-port scan-shift-top SCAN_DIR=$(ECO_OWN)/scan \
	  SCAN_PORT_NETLIST=$(ECO_PORT)/final.v SCAN_TOP_NETLIST=$(FLOW_DIR)/eqi_top/final.v

# ---------------------------------------------------------------- four-state reset
eco-xcheck: $(ECO_TREE)/applied.txt
	@$(MAKE) --no-print-directory xcheck XCHECK_DIR=$(ECO_OWN)/xcheck \
	  XCHECK_RTL="$(ECO_TREE)/rtl/eqi_pkg.sv $(filter-out $(ECO_TREE)/rtl/eqi_pkg.sv,$(sort $(wildcard $(ECO_TREE)/rtl/*.sv))) models/fakeregfile_128x64.sv tb/cells/ICGx2_ASAP7_75t_L.sv"

# ---------------------------------------------------------------- flat timing of the pipe
eco-flat-timing:
	@$(call quiet_run,$(call flat_timing,FLAT_OUT=$(ECO_OWN)/flat FLAT_TOP=$(SIGNOFF_OUT)/eqi_top_eco \
	  FLAT_PORT=$(SIGNOFF_OUT)/eqi_port_eco),$(ECO_OWN)/flat.log)

# ---------------------------------------------------------------- hold shift
# The ECO's own timing of the partition, and the top's routed repair with the
# ECO'd partition's views, against sign-off's.
eco-hold-shift:
	@status=0; echo "---- eqi_port"; \
	( $(call quiet_run,env $(eqi_port_ENV) FLOW_INPUT=$(ECO_PORT)/eco.odb SHIFT_PNR="$(PNR)" SHIFT_OUT=$(ECO_OWN)/hold_shift/eqi_port \
	  SHIFT_SIGNOFF=$(SIGNOFF_OUT)/eqi_port_eco $(PNR) scripts/hold_shift.tcl,$(ECO_OWN)/hold_shift/eqi_port.log) ) || status=1; \
	echo "---- eqi_top"; \
	( $(call quiet_run,env $(ECO_TOP_ENV) FLOW_INPUT=$(FLOW_DIR)/eqi_top/9_eco.odb SHIFT_PNR="$(PNR)" SHIFT_OUT=$(ECO_OWN)/hold_shift/eqi_top \
	  SHIFT_SIGNOFF=$(SIGNOFF_OUT)/eqi_top_eco $(PNR) scripts/hold_shift.tcl,$(ECO_OWN)/hold_shift/eqi_top.log) ) || status=1; \
	exit $$status

# ---------------------------------------------------------------- layout figures and port window
eco-layout-figures:
	@status=0; echo "---- eqi_port"; \
	( $(call quiet_run,env $(eqi_port_ENV) FLOW_INPUT=$(ECO_PORT)/final.odb FLOW_OUTPUT=$(ECO_OWN)/figures/eqi_port \
	  FIGURES_PARASITICS=$(SIGNOFF_OUT)/eqi_port_eco/parasitics/SS.spef $(PNR) scripts/layout_figures.tcl,$(ECO_OWN)/figures/eqi_port.log) ) \
	  || status=1; \
	echo "---- eqi_top"; \
	( $(call quiet_run,env $(ECO_TOP_ENV) FLOW_INPUT=$(FLOW_DIR)/eqi_top/final.odb FLOW_OUTPUT=$(ECO_OWN)/figures/eqi_top \
	  FIGURES_PARASITICS=$(SIGNOFF_OUT)/eqi_top_eco/parasitics/SS.spef $(PNR) scripts/layout_figures.tcl,$(ECO_OWN)/figures/eqi_top.log) ) \
	  || status=1; \
	exit $$status

# ---------------------------------------------------------------- SLVT share
eco-slvt-share:
	@$(call quiet_run,$(PYTHON) scripts/slvt_share.py --tech $(TECH_DIR)/tech.mk --lef $(ECO_VIEWS)/eqi_port.lef \
	  --def eqi_port=$(ECO_PORT)/final.def --def eqi_top=$(ECO_TOP)/final.def,$(ECO_OWN)/slvt.log)

# ---------------------------------------------------------------- correlation of the partition
# The ECO'd netlist, globally routed afresh with the flow's layers and
# estimated, against the same netlist as routed and extracted. The top's
# netlist and wires are release 2.0.1's, whose correlation stands.
$(ECO_PORT)/eco_grt.odb: $(ECO_PORT)/eco.odb eco/eco_grt.tcl
	env $(eqi_port_ENV) FLOW_CORNERS=ss FLOW_CLOCKS_BUILT=1 FLOW_INPUT=$< FLOW_OUTPUT=$(basename $@) \
	  $(PNR) eco/eco_grt.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }

eco-correlation: $(ECO_PORT)/eco_grt.odb
	@rm -rf $(ECO_OWN)/correlation; \
	( $(call quiet_run,env $(eqi_port_ENV) FLOW_OUTPUT=$(ECO_OWN)/correlation/session CORRELATION_DIR=$(ECO_OWN)/correlation \
	  CORRELATION_STAGE=grt FLOW_INPUT=$(ECO_PORT)/eco_grt.odb $(PNR) scripts/correlation.tcl,$(ECO_OWN)/correlation-grt.log) ) \
	&& ( $(call quiet_run,env $(eqi_port_ENV) FLOW_OUTPUT=$(ECO_OWN)/correlation/session CORRELATION_DIR=$(ECO_OWN)/correlation \
	  CORRELATION_STAGE=routed FLOW_INPUT=$(ECO_PORT)/eco.odb $(PNR) scripts/correlation.tcl,$(ECO_OWN)/correlation.log) )

# ---------------------------------------------------------------- drop map of the top
eco-ir-map:
	@$(MAKE) --no-print-directory ir-map IR_MAP_DIR=$(ECO_OWN)/ir IR_SIGNOFF_TOP=eqi_top_eco IR_SIGNOFF_PORT=eqi_port_eco

# ---------------------------------------------------------------- enables of the patched partition
eco-enables: $(ECO_TREE)/applied.txt
	@$(MAKE) --no-print-directory enables ENABLES_TREE=$(ECO_TREE) ENABLES_DIR=$(ECO_OWN)/enables

# ---------------------------------------------------------------- hold loop of the ECO script
# This ECO needs no hold buffer, so the script's hold loop is run once more
# with a hold margin that the new paths miss: it must take spare buffers in
# front of the reader of the new signal until the estimate meets the margin.
ECO_LOOP_MARGIN ?= 40

eco-hold-loop: $(ECO_PORT)/cone.tcl
	@rm -rf $(ECO_OWN)/hold_loop; mkdir -p $(ECO_OWN)/hold_loop; \
	env $(eqi_port_ENV) FLOW_CORNERS="ss ff" FLOW_CLOCKS_BUILT=1 FLOW_INPUT=$(FLOW_DIR)/eqi_port/final.odb \
	  FLOW_OUTPUT=$(ECO_OWN)/hold_loop/connect ECO_PATCH=$(ECO_PORT)/cone.tcl ECO_HELD_NETS=$(ECO_PORT)/held_nets.txt \
	  ECO_PASSED_ISLANDS="" ECO_HOLD_MARGIN=$(ECO_LOOP_MARGIN) $(PNR) eco/eco_connect.tcl > $(ECO_OWN)/hold_loop/connect.log 2>&1 \
	  || { tail -20 $(ECO_OWN)/hold_loop/connect.log; echo "FAIL hold loop: the script stopped"; exit 1; }; \
	grep '^eco:' $(ECO_OWN)/hold_loop/connect.log; \
	buffers=$$(awk '$$1 ~ /^hold_/' $(ECO_OWN)/hold_loop/reports/eco_spares.txt | wc -l); \
	last=$$(sed -n 's/^eco: [0-9]* spare buffers on the new signal, estimated hold slack \([-0-9.]*\) ps$$/\1/p' \
	  $(ECO_OWN)/hold_loop/connect.log | tail -1); \
	if [ "$$buffers" -ge 1 ] && [ -n "$$last" ] && awk -v h="$$last" -v m=$(ECO_LOOP_MARGIN) 'BEGIN { exit !(h >= m) }'; then \
	  echo "PASS hold loop: $$buffers spare buffers, estimated hold $$last ps against $(ECO_LOOP_MARGIN)"; \
	else echo "FAIL hold loop: $$buffers spare buffers, estimated hold '$$last' ps against $(ECO_LOOP_MARGIN)"; exit 1; fi
