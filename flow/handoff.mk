# ============================================================================
# handoff.mk
# Hand-off views of both levels and their checks
# ============================================================================

HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_LAYOUT  ?= $(FLOW_DIR)
HANDOFF_PORT_LAYOUT ?= $(HANDOFF_LAYOUT)/eqi_port
HANDOFF_TOP_LAYOUT  ?= $(HANDOFF_LAYOUT)/eqi_top
HANDOFF_CHECKS  ?= $(HANDOFF_DIR)/checks
HANDOFF_MODES   ?= func shift
HANDOFF_CORNERS ?= ss tt ff

HANDOFF_PORT := $(HANDOFF_DIR)/eqi_port
HANDOFF_TOP  := $(HANDOFF_DIR)/eqi_top

.PHONY: handoff handoff-views handoff-check

handoff: layout eqi_port-abstract
	@$(MAKE) --no-print-directory -j1 handoff-views handoff-check

# ============================================================================
# Views
# ============================================================================

handoff-views:
	rm -rf $(HANDOFF_PORT) $(HANDOFF_TOP) $(HANDOFF_CHECKS)
	mkdir -p $(HANDOFF_PORT) $(HANDOFF_TOP) $(HANDOFF_CHECKS)

# ---------------------------------------------------------------- partition
	cp $(HANDOFF_PORT_LAYOUT)/final.gds  $(HANDOFF_PORT)/eqi_port.gds
	cp $(HANDOFF_PORT_LAYOUT)/final.v    $(HANDOFF_PORT)/eqi_port.v
	cp $(HANDOFF_PORT_LAYOUT)/final.spef $(HANDOFF_PORT)/eqi_port.spef
	cp $(HANDOFF_PORT_LAYOUT)/abstract/eqi_port.lef $(HANDOFF_PORT)/
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_PORT_LAYOUT)/abstract/eqi_port_$$corner.lib $(HANDOFF_PORT)/ || exit 1; \
	done

# ---------------------------------------------------------------- top
	cp $(HANDOFF_TOP_LAYOUT)/final.gds  $(HANDOFF_TOP)/eqi_top.gds
	cp $(HANDOFF_TOP_LAYOUT)/final.v    $(HANDOFF_TOP)/eqi_top.v
	cp $(HANDOFF_PORT_LAYOUT)/final.v   $(HANDOFF_TOP)/eqi_port.v
	cp $(HANDOFF_TOP_LAYOUT)/final.spef $(HANDOFF_TOP)/eqi_top.spef

	for corner in $(HANDOFF_CORNERS); do \
	  env $(eqi_top_ENV) FLOW_CORNERS=$$corner FLOW_CLOCKS_BUILT=1 SDC_FOR_VIEWS=1 \
	    FLOW_BLOCK_VIEWS=$(HANDOFF_PORT)/eqi_port \
	    FLOW_INPUT=$(HANDOFF_TOP_LAYOUT)/final.odb FLOW_OUTPUT=$(HANDOFF_CHECKS)/eqi_top_views \
	    FLOW_VIEWS=$(HANDOFF_TOP) $(PNR) flow/top_views.tcl > $(HANDOFF_CHECKS)/views_eqi_top_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_CHECKS)/views_eqi_top_$$corner.log; exit 1; }; \
	  grep '^M7:' $(HANDOFF_CHECKS)/views_eqi_top_$$corner.log; \
	done

# ---------------------------------------------------------------- constraints
# One file for each mode and corner, with every port delay as a number.
	for level in eqi_port eqi_top; do \
	  for mode in $(HANDOFF_MODES); do \
	    for corner in $(HANDOFF_CORNERS); do \
	      log=$(HANDOFF_CHECKS)/sdc_$${level}_$${mode}_$$corner.log; \
	      env TECH_TCL=$(TECH_DIR)/tech.tcl THREADS=$(THREADS) SIGNOFF_MODE=$$mode HANDOFF_LEVEL=$$level \
	        HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_CONSTRAINTS=constraints/$$level.sdc \
	        HANDOFF_DB=$$( [ $$level = eqi_top ] && echo $(HANDOFF_TOP_LAYOUT) || echo $(HANDOFF_PORT_LAYOUT) )/final.odb \
	        HANDOFF_SPEF=$(HANDOFF_DIR)/$$level/$$level.spef \
	        $$( [ $$level = eqi_top ] && echo HANDOFF_BLOCK_VIEWS=$(HANDOFF_PORT)/eqi_port ) \
	        HANDOFF_OUT=$(HANDOFF_DIR)/$$level/$${level}_$${mode}_$$corner.sdc \
	        $(PNR) scripts/handoff_sdc.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	      grep '^handoff_sdc:' $$log; \
	    done; \
	  done; \
	done

# ---------------------------------------------------------------- checksums
	cd $(HANDOFF_DIR) && find eqi_port eqi_top -type f | sort | xargs sha256sum > files.sha256
	ls -l $(HANDOFF_PORT) $(HANDOFF_TOP)

# ============================================================================
# Checks
# ============================================================================
# The views read back in the router, then each level's netlist and SPEF
# timed with the hand-off constraints against the project's.

HANDOFF_TIMED ?= $(HANDOFF_CORNERS)

handoff_views_check = env TECH_TCL=$(TECH_DIR)/tech.tcl THREADS=$(THREADS) HANDOFF_DIR=$(1) \
                      HANDOFF_LEVELS="$(2)" HANDOFF_CORNERS="$(3)" $(PNR) scripts/handoff_views.tcl

handoff_timing_check = env TECH_TCL=$(TECH_DIR)/tech.tcl THREADS=$(THREADS) HANDOFF_PNR="$(PNR)" \
                       HANDOFF_DIR=$(1) HANDOFF_CHECK_OUT=$(2) HANDOFF_LEVELS="$(3)" HANDOFF_MODES="$(4)" \
                       HANDOFF_CORNERS="$(5)" $(PNR) scripts/handoff_timing.tcl

handoff-check:
	@mkdir -p $(HANDOFF_CHECKS); status=0; \
	$(call handoff_views_check,$(HANDOFF_DIR),eqi_port eqi_top,$(HANDOFF_CORNERS)) \
	  > $(HANDOFF_CHECKS)/views.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|       |views:)' $(HANDOFF_CHECKS)/views.log || tail -20 $(HANDOFF_CHECKS)/views.log; \
	$(call handoff_timing_check,$(HANDOFF_DIR),$(HANDOFF_CHECKS)/timing,eqi_port eqi_top,$(HANDOFF_MODES),$(HANDOFF_TIMED)) \
	  > $(HANDOFF_CHECKS)/timing.log 2>&1 || status=1; \
	grep -v '^\[INFO\|^read \|^generated-by' $(HANDOFF_CHECKS)/timing.log; \
	exit $$status
