# ============================================================================
# equiv.mk
# Equivalence of a layout netlist against the RTL
# ============================================================================
# The variables name one job: the partition's netlist from global placement.
# A caller may point them at another netlist and folder, as the self-test
# does. The job passes only on exit 0 of eqcheck.

EQUIV_TOOL    ?= eqcheck
EQUIV_WALL    ?= 1200
EQUIV_DIR     ?= $(BUILD)/ci/equiv
EQUIV_TOP     ?= eqi_port
EQUIV_RTL     ?= $(eqi_port_RTL)
EQUIV_NETLIST ?= $(FLOW_DIR)/eqi_port/3_gpl.v
EQUIV_STAGES  ?= $(FLOW_DIR)/eqi_port/synth/stages
EQUIV_CLOCKS  ?= core_clk
EQUIV_REMOVED ?= scan_out

.PHONY: equiv

# ---------------------------------------------------------------- libraries
# Cell libraries first and the macro's last, as the first sets the units.
equiv_variable = $(shell sed -n 's/^$(1) *= *//p' $(TECH_DIR)/tech.mk)
equiv_libs     = $(realpath $(call equiv_variable,TECH_LIB_SS) $(call equiv_variable,TECH_MACRO_LIB))
equiv_comma   := ,
equiv_space   := $(subst ,, )
equiv_list     = $(subst $(equiv_space),$(equiv_comma) ,$(strip $(foreach item,$(1),'$(item)')))

# ---------------------------------------------------------------- reference
# One flat module of word-level cells, without the scan outputs that the RTL
# ties to 0 and the stitched netlist drives from its chains.
$(EQUIV_DIR)/ref.hash: $(EQUIV_RTL) $(TECH_DIR)/outputs.hash tools/equiv.mk FORCE
	$(call hash,$(filter-out FORCE,$^),$(EQUIV_TOP) $(EQUIV_REMOVED) $(EQUIV_RTL))

$(EQUIV_DIR)/in/ref.v: $(EQUIV_DIR)/ref.hash
	@mkdir -p $(@D)
	@echo "reference: $(EQUIV_TOP) from $(words $(EQUIV_RTL)) files"
	@$(SYNTH_TOOL) ref --top $(EQUIV_TOP) $(addprefix --lib ,$(equiv_libs)) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED)) --findings $(EQUIV_DIR)/findings.txt \
	  -o $@ $(EQUIV_RTL) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	@echo "reference findings beside names: $$(grep -vE '^(wire|memory|module|file|box) ' $(EQUIV_DIR)/findings.txt \
	  | cut -d' ' -f1 | sort | uniq -c | xargs)"

# ---------------------------------------------------------------- job
# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs in in/. The status file keeps its
# exit code: 1 is a difference, 2 no answer, 3 to 5 a refused input.
equiv: $(EQUIV_DIR)/in/ref.v $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)/in/net.v $(EQUIV_DIR)/in/stages $(EQUIV_DIR)/status $(EQUIV_DIR)/report.json
	$(PYTHON) scripts/remove_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v --top $(EQUIV_TOP) \
	  $(addprefix --port ,$(EQUIV_REMOVED))
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	@sed -e 's|@TOP@|$(EQUIV_TOP)|' -e "s|@LIBERTY@|$(call equiv_list,$(equiv_libs))|" \
	  -e "s|@CLOCKS@|$(call equiv_list,$(EQUIV_CLOCKS))|" -e 's|@WALL@|$(EQUIV_WALL)|' \
	  -e 's|@THREADS@|$(THREADS)|' tools/equiv_job.yaml > $(EQUIV_DIR)/job.yaml
	@cd "$$(realpath $(EQUIV_DIR))" || exit 1; status=0; \
	timeout $$(( $(EQUIV_WALL) + 300 )) $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 || status=$$?; \
	echo $$status > status; \
	grep -h "Verdict:" run.log | sed 's/^.*\] //' || tail -5 run.log; \
	echo "equivalence: $(EQUIV_TOP) from $(EQUIV_NETLIST), exit $$status"; \
	exit $$status
