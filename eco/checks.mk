# ============================================================================
# checks.mk
# The project's own checks on the pipe with the ECO'd partition
# ============================================================================
# The same scripts as for release 1.0, on the pipe as released: the ECO'd
# partition (sign-off results in build/signoff/eqi_port_eco) and the top of
# release 1.2 (build/signoff/eqi_top). The top's layout figures are those of
# make layout-figures.

ECO_OWN    := $(OWN_DIR)/eco
ECO_CHECKS := eco-scan-shift eco-xcheck eco-flat-timing eco-layout-figures eco-slvt-share eco-correlation \
              eco-enables eco-selftest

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

# ---------------------------------------------------------------- scan shift through every chain
eco-scan-shift:
	@$(MAKE) --no-print-directory scan-shift-port scan-shift-top SCAN_DIR=$(ECO_OWN)/scan \
	  SCAN_PORT_NETLIST=$(ECO_PORT)/final.v SCAN_TOP_NETLIST=$(ECO_TOP)/final.v

# ---------------------------------------------------------------- four-state reset
eco-xcheck: $(ECO_TREE)/applied.txt
	@$(MAKE) --no-print-directory xcheck XCHECK_DIR=$(ECO_OWN)/xcheck \
	  XCHECK_RTL="$(ECO_TREE)/rtl/eqi_pkg.sv $(filter-out $(ECO_TREE)/rtl/eqi_pkg.sv,$(sort $(wildcard $(ECO_TREE)/rtl/*.sv))) models/fakeregfile_128x64.sv tb/cells/ICGx2_ASAP7_75t_L.sv"

# ---------------------------------------------------------------- flat timing of the pipe
eco-flat-timing:
	@$(call quiet_run,$(call flat_timing,FLAT_OUT=$(ECO_OWN)/flat FLAT_TOP=$(SIGNOFF_OUT)/eqi_top \
	  FLAT_PORT=$(SIGNOFF_OUT)/eqi_port_eco),$(ECO_OWN)/flat.log)

# ---------------------------------------------------------------- layout figures
eco-layout-figures:
	@echo "---- eqi_port"; \
	$(call quiet_run,env $(eqi_port_ENV) FLOW_INPUT=$(ECO_PORT)/final.odb FLOW_OUTPUT=$(ECO_OWN)/figures/eqi_port \
	  FIGURES_PARASITICS=$(SIGNOFF_OUT)/eqi_port_eco/parasitics/SS.spef $(PNR) scripts/layout_figures.tcl,$(ECO_OWN)/figures/eqi_port.log)

# ---------------------------------------------------------------- SLVT share
eco-slvt-share:
	@$(call quiet_run,$(PYTHON) scripts/slvt_share.py --tech $(TECH_DIR)/tech.mk --lef $(ECO_VIEWS)/eqi_port.lef \
	  --def eqi_port=$(ECO_PORT)/final.def --def eqi_top=$(ECO_TOP)/final.def,$(ECO_OWN)/slvt.log)

# ---------------------------------------------------------------- correlation of the partition
# The ECO's global route (every net's guides, the touched nets' new ones)
# against the same netlist routed and extracted.
eco-correlation:
	@rm -rf $(ECO_OWN)/correlation; \
	( $(call quiet_run,env $(eqi_port_ENV) FLOW_OUTPUT=$(ECO_OWN)/correlation/session CORRELATION_DIR=$(ECO_OWN)/correlation \
	  CORRELATION_STAGE=grt FLOW_INPUT=$(ECO_PORT)/eco_grt.odb $(PNR) scripts/correlation.tcl,$(ECO_OWN)/correlation-grt.log) ) \
	&& ( $(call quiet_run,env $(eqi_port_ENV) FLOW_OUTPUT=$(ECO_OWN)/correlation/session CORRELATION_DIR=$(ECO_OWN)/correlation \
	  CORRELATION_STAGE=routed FLOW_INPUT=$(ECO_PORT)/eco.odb $(PNR) scripts/correlation.tcl,$(ECO_OWN)/correlation.log) )
