# ============================================================================
# flow.mk
# Technology, synthesis and placement stages of both levels
# ============================================================================
# Each stage keeps a hash of its inputs' content beside its outputs and runs
# again only when that hash changes, so a touched but unchanged file starts
# nothing. Targets: tech, LEVEL-STAGE for LEVEL in eqi_port eqi_top and STAGE
# in synth floorplan pdn gpl repair dpl report, eqi_port-abstract, and place
# (both levels through their reports).

include tools/tools.mk

BUILD      ?= build
TECH_DIR   := $(BUILD)/tech
FLOW_DIR   := $(BUILD)/flow
PYTHON     ?= python3
OPENROAD   ?= openroad

RTL_PACKAGE := rtl/eqi_pkg.sv
RTL_FILES   := $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
eqi_port_RTL ?= $(RTL_FILES)
eqi_top_RTL  ?= $(RTL_FILES)
eqi_top_BLACKBOX := eqi_port

KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
TECH_LYT       ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
TECH_GDS       ?= $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
tech_value      = $$(sed -n 's/^$(1) *= *//p' $(TECH_DIR)/tech.mk)

# Partition outline in um (width height), frozen at RTL freeze; empty sizes
# it from synthesis.
eqi_port_OUTLINE ?= 100.44 102.6

.PHONY: tech place FORCE
FORCE:

# ---------------------------------------------------------------- content hashes
# $(call hash,files,words): rewrites $@ only when the files or words change.
define hash
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# ============================================================================
# Technology
# ============================================================================

RC_FIT := $(wildcard flow/tech/rc_fit.json)

$(TECH_DIR)/inputs.hash: flow/tech/make_tech.py $(RC_FIT) FORCE
	$(call hash,flow/tech/make_tech.py $(RC_FIT),$(FLOW_HOME))

$(TECH_DIR)/outputs.hash: $(TECH_DIR)/inputs.hash
	$(PYTHON) flow/tech/make_tech.py --out $(TECH_DIR) $(if $(RC_FIT),--fit $(RC_FIT))
	cd $(TECH_DIR) && find . -type f ! -name '*.hash' | sort | xargs sha256sum | sha256sum > outputs.hash

tech: $(TECH_DIR)/outputs.hash

# ============================================================================
# Stages of one level
# ============================================================================
# $(1) level, $(2) extra environment, $(3) extra inputs of the layout stages

define level_stages

$(1)_DIR := $(FLOW_DIR)/$(1)
$(1)_ENV := TECH_TCL=$(TECH_DIR)/tech.tcl THREADS=$(THREADS) SIGNOFF_MODE=func \
            FLOW_LEVEL=$(1) FLOW_SDC=constraints/$(1).sdc $(2)
$(1)_SOURCES := $(TECH_DIR)/outputs.hash constraints/$(1).sdc tools/tools.mk
$(1)_COMMON  := $$($(1)_SOURCES) flow/load.tcl flow/$(1)/settings.tcl $(3)

# ---------------------------------------------------------------- synthesis
$$($(1)_DIR)/synth.hash: $$($(1)_RTL) tools/synth.tcl $$($(1)_SOURCES) FORCE
	$$(call hash,$$(filter-out FORCE,$$^),$$($(1)_RTL) $$($(1)_BLACKBOX))

$$($(1)_DIR)/synth/$(1).v: $$($(1)_DIR)/synth.hash
	mkdir -p $$(@D)
	env $$($(1)_ENV) SYNTH_TOP=$(1) SYNTH_RTL="$$($(1)_RTL)" SYNTH_BLACKBOX="$$($(1)_BLACKBOX)" \
	  SYNTH_SDC=constraints/$(1).sdc SYNTH_OUT=$$(@D) $$(SYNTH) > $$(@D)/synth.log 2>&1 \
	  || { tail -20 $$(@D)/synth.log; exit 1; }

# ---------------------------------------------------------------- synthesis gate
$$($(1)_DIR)/reports/gate_synth.txt: $$($(1)_DIR)/synth/$(1).v flow/$(1)/settings.tcl tools/tools.mk
	@$$(call synth_gate,$$($(1)_DIR)/synth,flow/$(1)/settings.tcl)

# ---------------------------------------------------------------- floorplan
$$($(1)_DIR)/1_floorplan.hash: $$($(1)_DIR)/synth/$(1).v $$($(1)_DIR)/reports/gate_synth.txt flow/$(1)/floorplan.tcl flow/scan_swap.tcl flow/spares.tcl \
                               $$($(1)_COMMON) FORCE
	$$(call hash,$$(filter-out FORCE,$$^),$$($(1)_OUTLINE))

$$($(1)_DIR)/1_floorplan.odb: $$($(1)_DIR)/1_floorplan.hash
	env $$($(1)_ENV) FLOW_NETLIST=$$($(1)_DIR)/synth/$(1).v FLOW_OUTPUT=$$(basename $$@) FLOW_OUTLINE="$$($(1)_OUTLINE)" \
	  $$(PNR) flow/$(1)/floorplan.tcl > $$(basename $$@).log 2>&1 || { tail -20 $$(basename $$@).log; exit 1; }

# ---------------------------------------------------------------- power grid
$$($(1)_DIR)/2_pdn.hash: $$($(1)_DIR)/1_floorplan.odb flow/$(1)/pdn.tcl $$($(1)_COMMON) FORCE
	$$(call hash,$$(filter-out FORCE,$$^))

$$($(1)_DIR)/2_pdn.odb: $$($(1)_DIR)/2_pdn.hash
	env $$($(1)_ENV) FLOW_INPUT=$$($(1)_DIR)/1_floorplan.odb FLOW_OUTPUT=$$(basename $$@) \
	  $$(PNR) flow/$(1)/pdn.tcl > $$(basename $$@).log 2>&1 || { tail -20 $$(basename $$@).log; exit 1; }

# ---------------------------------------------------------------- global placement
$$($(1)_DIR)/3_gpl.hash: $$($(1)_DIR)/2_pdn.odb flow/global_place.tcl flow/scan_stitch.tcl \
                         $$($(1)_COMMON) FORCE
	$$(call hash,$$(filter-out FORCE,$$^))

$$($(1)_DIR)/3_gpl.odb: $$($(1)_DIR)/3_gpl.hash
	env $$($(1)_ENV) FLOW_INPUT=$$($(1)_DIR)/2_pdn.odb FLOW_OUTPUT=$$(basename $$@) \
	  $$(PNR) flow/global_place.tcl > $$(basename $$@).log 2>&1 || { tail -20 $$(basename $$@).log; exit 1; }

# ---------------------------------------------------------------- repair
$$($(1)_DIR)/4_repair.hash: $$($(1)_DIR)/3_gpl.odb flow/repair.tcl flow/join_strips.tcl $$($(1)_COMMON) FORCE
	$$(call hash,$$(filter-out FORCE,$$^))

$$($(1)_DIR)/4_repair.odb: $$($(1)_DIR)/4_repair.hash
	env $$($(1)_ENV) FLOW_INPUT=$$($(1)_DIR)/3_gpl.odb FLOW_OUTPUT=$$(basename $$@) \
	  $$(PNR) flow/repair.tcl > $$(basename $$@).log 2>&1 || { tail -20 $$(basename $$@).log; exit 1; }

# ---------------------------------------------------------------- detailed placement
$$($(1)_DIR)/5_dpl.hash: $$($(1)_DIR)/4_repair.odb flow/detail_place.tcl flow/gate.tcl flow/join_strips.tcl $$($(1)_COMMON) FORCE
	$$(call hash,$$(filter-out FORCE,$$^))

$$($(1)_DIR)/5_dpl.odb: $$($(1)_DIR)/5_dpl.hash
	env $$($(1)_ENV) FLOW_INPUT=$$($(1)_DIR)/4_repair.odb FLOW_OUTPUT=$$(basename $$@) \
	  $$(PNR) flow/detail_place.tcl > $$(basename $$@).log 2>&1 || { tail -20 $$(basename $$@).log; exit 1; }

# ---------------------------------------------------------------- reports and picture
$$($(1)_DIR)/reports.hash: $$($(1)_DIR)/5_dpl.odb flow/report.tcl flow/image.tcl $$($(1)_COMMON) FORCE
	$$(call hash,$$(filter-out FORCE,$$^))

$$($(1)_DIR)/reports/summary.txt: $$($(1)_DIR)/reports.hash
	mkdir -p $$(@D)
	env $$($(1)_ENV) FLOW_CORNERS="ss ff" FLOW_INPUT=$$($(1)_DIR)/5_dpl.odb FLOW_OUTPUT=$$($(1)_DIR)/reports/report \
	  FLOW_REPORTS=$$(@D) $$(PNR) flow/report.tcl > $$(@D)/report.log 2>&1 || { tail -20 $$(@D)/report.log; exit 1; }
	env $$($(1)_ENV) FLOW_DEF=$$($(1)_DIR)/5_dpl.def FLOW_IMAGE=$$(@D)/placed.png FLOW_IMAGE_WIDTH=1000 \
	  QT_QPA_PLATFORM=offscreen $$(OPENROAD) -no_splash -exit flow/image.tcl > $$(@D)/image.log 2>&1 \
	  || { tail -20 $$(@D)/image.log; exit 1; }
	cat $$@

# ---------------------------------------------------------------- clock tree
$$($(1)_DIR)/6_cts.hash: $$($(1)_DIR)/5_dpl.odb flow/cts.tcl flow/gate.tcl flow/join_strips.tcl $$($(1)_COMMON) FORCE
	$$(call hash,$$(filter-out FORCE,$$^))

$$($(1)_DIR)/6_cts.odb: $$($(1)_DIR)/6_cts.hash
	env $$($(1)_ENV) FLOW_CORNERS="ss ff" FLOW_INPUT=$$($(1)_DIR)/5_dpl.odb FLOW_OUTPUT=$$(basename $$@) \
	  $$(PNR) flow/cts.tcl > $$(basename $$@).log 2>&1 || { tail -20 $$(basename $$@).log; exit 1; }

# ---------------------------------------------------------------- global route
$$($(1)_DIR)/7_grt.hash: $$($(1)_DIR)/6_cts.odb flow/global_route.tcl flow/gate.tcl flow/join_strips.tcl $$($(1)_COMMON) FORCE
	$$(call hash,$$(filter-out FORCE,$$^))

$$($(1)_DIR)/7_grt.odb: $$($(1)_DIR)/7_grt.hash
	env $$($(1)_ENV) FLOW_CORNERS="ss ff" FLOW_CLOCKS_BUILT=1 FLOW_INPUT=$$($(1)_DIR)/6_cts.odb FLOW_OUTPUT=$$(basename $$@) \
	  $$(PNR) flow/global_route.tcl > $$(basename $$@).log 2>&1 || { tail -20 $$(basename $$@).log; exit 1; }

# ---------------------------------------------------------------- detailed route
$$($(1)_DIR)/8_drt.hash: $$($(1)_DIR)/7_grt.odb flow/detail_route.tcl $$($(1)_COMMON) FORCE
	$$(call hash,$$(filter-out FORCE,$$^))

$$($(1)_DIR)/8_drt.odb: $$($(1)_DIR)/8_drt.hash
	env $$($(1)_ENV) FLOW_CORNERS="ss ff" FLOW_CLOCKS_BUILT=1 FLOW_INPUT=$$($(1)_DIR)/7_grt.odb FLOW_OUTPUT=$$(basename $$@) \
	  $$(PNR) flow/detail_route.tcl > $$(basename $$@).log 2>&1 || { tail -20 $$(basename $$@).log; exit 1; }

# ---------------------------------------------------------------- routed repair
$$($(1)_DIR)/9_eco.hash: $$($(1)_DIR)/8_drt.odb flow/eco.tcl flow/join_strips.tcl $$($(1)_COMMON) FORCE
	$$(call hash,$$(filter-out FORCE,$$^),$$($(1)_ECO_SESSIONS))

# $(1)_ECO_SESSIONS lists the corners of each session in turn (ss+ff: both
# in one session). The last session writes 9_eco.
$$($(1)_DIR)/9_eco.odb: $$($(1)_DIR)/9_eco.hash
	input=$$($(1)_DIR)/8_drt.odb; sessions="$$($(1)_ECO_SESSIONS)"; \
	for session in $$$$sessions; do \
	  output=$$(basename $$@); [ $$$$session = $$(lastword $$($(1)_ECO_SESSIONS)) ] || output=$$(basename $$@)_$$$$session; \
	  env $$($(1)_ENV) FLOW_CORNERS="$$$${session//+/ }" FLOW_CLOCKS_BUILT=1 FLOW_INPUT=$$$$input FLOW_OUTPUT=$$$$output \
	    $$(PNR) flow/eco.tcl > $$$$output.log 2>&1 || { tail -20 $$$$output.log; exit 1; }; \
	  input=$$$$output.odb; \
	done

# ---------------------------------------------------------------- final database, netlist, GDS
$$($(1)_DIR)/final.hash: $$($(1)_DIR)/9_eco.odb flow/final.tcl flow/gds.py $$($(1)_COMMON) $(4) FORCE
	$$(call hash,$$(filter-out FORCE,$$^))

$$($(1)_DIR)/final.gds: $$($(1)_DIR)/final.hash
	env $$($(1)_ENV) FLOW_CORNERS="ss ff" FLOW_CLOCKS_BUILT=1 FLOW_INPUT=$$($(1)_DIR)/9_eco.odb FLOW_OUTPUT=$$($(1)_DIR)/final \
	  $$(PNR) flow/final.tcl > $$($(1)_DIR)/final.log 2>&1 || { tail -20 $$($(1)_DIR)/final.log; exit 1; }
	$$(KLAYOUT_PYTHON) flow/gds.py --def $$($(1)_DIR)/final.def --top $(1) --lyt $$(TECH_LYT) \
	  --lef $$(call tech_value,TECH_LEF_FILES) $$(call tech_value,TECH_MACRO_LEF) $(5) --gds $$(TECH_GDS) $(6) \
	  --allow-empty 'fakeregfile_.*' --out $$@.new > $$($(1)_DIR)/gds.log 2>&1 || { cat $$($(1)_DIR)/gds.log; exit 1; }
	mv $$@.new $$@
	cat $$($(1)_DIR)/reports/final.txt

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-gpl $(1)-repair $(1)-dpl $(1)-report \
        $(1)-cts $(1)-grt $(1)-drt $(1)-eco $(1)-final
$(1)-cts:       $$($(1)_DIR)/6_cts.odb
$(1)-grt:       $$($(1)_DIR)/7_grt.odb
$(1)-drt:       $$($(1)_DIR)/8_drt.odb
$(1)-eco:       $$($(1)_DIR)/9_eco.odb
$(1)-final:     $$($(1)_DIR)/final.gds
$(1)-synth:     $$($(1)_DIR)/synth/$(1).v
$(1)-floorplan: $$($(1)_DIR)/1_floorplan.odb
$(1)-pdn:       $$($(1)_DIR)/2_pdn.odb
$(1)-gpl:       $$($(1)_DIR)/3_gpl.odb
$(1)-repair:    $$($(1)_DIR)/4_repair.odb
$(1)-dpl:       $$($(1)_DIR)/5_dpl.odb
$(1)-report:    $$($(1)_DIR)/reports/summary.txt

endef

# ============================================================================
# Levels
# ============================================================================
# The top places the partition by its abstract and its timing views, which
# are written from the routed partition.

# Sessions of the routed repair: the partition reads both corners in one;
# the top reads one corner a session, as sign-off does, because with both
# loaded the port budgets take one reference register for both corners and
# the hold of its input-port registers read up to 17 ps better at FF.
eqi_port_ECO_SESSIONS := ss+ff
eqi_top_ECO_SESSIONS  := ss ff

PORT_VIEWS := $(FLOW_DIR)/eqi_port/abstract
PORT_VIEW_FILES := $(PORT_VIEWS)/eqi_port.lef $(PORT_VIEWS)/eqi_port_ss.lib $(PORT_VIEWS)/eqi_port_tt.lib $(PORT_VIEWS)/eqi_port_ff.lib

# CI places the top by views of the placed partition (PORT_VIEW_STAGE =
# placed), which have the routed views' outline and pins, so that the top's
# floorplan, grid and placement need no routed partition.
PORT_VIEW_STAGE ?= routed
PLACED_VIEWS := $(FLOW_DIR)/eqi_port/abstract_placed
PLACED_VIEW_FILES := $(subst $(PORT_VIEWS)/,$(PLACED_VIEWS)/,$(PORT_VIEW_FILES))
TOP_BLOCK_VIEWS := $(if $(filter placed,$(PORT_VIEW_STAGE)),$(PLACED_VIEWS),$(PORT_VIEWS))
TOP_BLOCK_VIEW_FILES := $(if $(filter placed,$(PORT_VIEW_STAGE)),$(PLACED_VIEW_FILES),$(PORT_VIEW_FILES))

$(eval $(call level_stages,eqi_port,,,,,))
$(eval $(call level_stages,eqi_top,FLOW_BLOCK_VIEWS=$(TOP_BLOCK_VIEWS)/eqi_port,$(TOP_BLOCK_VIEW_FILES),$(FLOW_DIR)/eqi_port/final.gds,$(PORT_VIEWS)/eqi_port.lef,$(FLOW_DIR)/eqi_port/final.gds))

# ---------------------------------------------------------------- partition views
# One session a corner.
$(FLOW_DIR)/eqi_port/abstract.hash: $(FLOW_DIR)/eqi_port/final.gds flow/abstract.tcl $(eqi_port_COMMON) FORCE
	$(call hash,$(filter-out FORCE,$^))

$(PORT_VIEW_FILES) &: $(FLOW_DIR)/eqi_port/abstract.hash
	mkdir -p $(PORT_VIEWS)
	for corner in ss tt ff; do \
	  env $(eqi_port_ENV) FLOW_CORNERS=$$corner FLOW_CLOCKS_BUILT=1 SDC_FOR_VIEWS=1 FLOW_INPUT=$(FLOW_DIR)/eqi_port/final.odb \
	    FLOW_OUTPUT=$(PORT_VIEWS)/abstract FLOW_VIEWS=$(PORT_VIEWS) \
	    $(PNR) flow/abstract.tcl > $(PORT_VIEWS)_$$corner.log 2>&1 || { tail -20 $(PORT_VIEWS)_$$corner.log; exit 1; }; \
	done

.PHONY: eqi_port-abstract
eqi_port-abstract: $(PORT_VIEWS)/eqi_port.lef

# Views of the placed partition, on estimated wires and an ideal clock. The
# three sessions run side by side, as the top's floorplan waits for them.
$(FLOW_DIR)/eqi_port/abstract_placed.hash: $(FLOW_DIR)/eqi_port/3_gpl.odb flow/abstract.tcl $(eqi_port_COMMON) FORCE
	$(call hash,$(filter-out FORCE,$^))

$(PLACED_VIEW_FILES) &: $(FLOW_DIR)/eqi_port/abstract_placed.hash
	mkdir -p $(PLACED_VIEWS)
	for corner in ss tt ff; do \
	  env $(eqi_port_ENV) THREADS=$$(( ($(THREADS) + 2) / 3 )) FLOW_CORNERS=$$corner FLOW_CLOCKS_BUILT=0 SDC_FOR_VIEWS=1 \
	    FLOW_INPUT=$(FLOW_DIR)/eqi_port/3_gpl.odb \
	    FLOW_OUTPUT=$(PLACED_VIEWS)/abstract FLOW_VIEWS=$(PLACED_VIEWS) \
	    $(PNR) flow/abstract.tcl > $(PLACED_VIEWS)_$$corner.log 2>&1 & \
	done; \
	status=0; for corner in ss tt ff; do wait -n || status=1; done; \
	[ $$status -eq 0 ] || { tail -20 $(PLACED_VIEWS)_*.log; exit 1; }

place: eqi_port-report eqi_top-report

layout: eqi_port-final eqi_top-final

# ============================================================================
# Hand-off views
# ============================================================================

include flow/handoff.mk
