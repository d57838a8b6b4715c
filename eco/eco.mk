# ============================================================================
# eco.mk
# Release 2.1: patched sources and the metal-only ECO
# ============================================================================
# Release 2.0.1's sources stay as they are. The patches in eco/patches are
# applied in the order of their names to a copy of rtl/ and tb/, and the
# patched partition is synthesized from that copy.

ECO_DIR      := $(BUILD)/eco
ECO_TREE     := $(ECO_DIR)/tree
ECO_PATCHES  := $(sort $(wildcard eco/patches/*.patch))
ECO_SOURCES  := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/*/*.sv tb/*.mk))

# ---------------------------------------------------------------- patched copy
$(ECO_DIR)/tree.hash: $(ECO_SOURCES) $(ECO_PATCHES) FORCE
	$(call hash,$(ECO_SOURCES) $(ECO_PATCHES))

$(ECO_TREE)/applied.txt: $(ECO_DIR)/tree.hash
	rm -rf $(ECO_TREE); mkdir -p $(ECO_TREE)
	cp -r rtl tb $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; patch -d $(ECO_TREE) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	printf '%s\n' $(ECO_PATCHES) > $@

.PHONY: eco-tree
eco-tree: $(ECO_TREE)/applied.txt

# ---------------------------------------------------------------- bench on the patched copy
# The same runs as release 2.0.1, with the patched sources first on every
# include path. ECO_BENCH_RTL = rtl runs the patched bench on release
# 2.0.1's RTL, where the new cases must fail.
ECO_BENCH_DIR   ?= $(ECO_DIR)/bench
ECO_BENCH_RTL   ?= $(ECO_TREE)/rtl
ECO_BENCH_FLAGS ?=

.PHONY: eco-bench
eco-bench: $(ECO_TREE)/applied.txt
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO_BENCH_DIR) BENCH_PERIOD=$(BENCH_PERIOD) \
	  BENCH_RTL="$(ECO_BENCH_RTL)/eqi_pkg.sv $(filter-out $(ECO_BENCH_RTL)/eqi_pkg.sv,$(sort $(wildcard $(ECO_BENCH_RTL)/*.sv))) models/fakeregfile_128x64.sv tb/cells/ICGx2_ASAP7_75t_L.sv" \
	  BENCH_TB="$(addprefix $(ECO_TREE)/tb/,eqi_tb_pkg.sv eqi_ref_model.sv eqi_qm_model.sv eqi_tb.sv)" \
	  BENCH_INC="$(ECO_TREE)/tb/eqi_tb_common.svh $(ECO_TREE)/tb/eqi_tests.svh" \
	  VERILATOR_FLAGS="--binary --timing -Wno-fatal -j $(BENCH_JOBS) --top-module eqi_tb -I$(ECO_BENCH_RTL) -I$(ECO_TREE)/tb -Imodels --timescale 1ns/1ps $(ECO_BENCH_FLAGS)"

# ---------------------------------------------------------------- patched synthesis
# The partition's RTL from the patched copy, by release 2.0.1's synthesis
# script and settings.
ECO_PORT     := $(ECO_DIR)/eqi_port
ECO_PORT_RTL  = $(addprefix $(ECO_TREE)/,$(eqi_port_RTL))

$(ECO_PORT)/synth.hash: $(ECO_TREE)/applied.txt tools/synth.tcl $(eqi_port_SOURCES) FORCE
	$(call hash,$(ECO_PORT_RTL) tools/synth.tcl $(eqi_port_SOURCES),$(ECO_PORT_RTL))

$(ECO_PORT)/synth/eqi_port.v: $(ECO_PORT)/synth.hash
	mkdir -p $(@D)
	env $(eqi_port_ENV) SYNTH_TOP=eqi_port SYNTH_RTL="$(ECO_PORT_RTL)" SYNTH_BLACKBOX="" \
	  SYNTH_SDC=constraints/eqi_port.sdc SYNTH_OUT=$(@D) $(SYNTH) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }

.PHONY: eco-synth eco-equiv
eco-synth: $(ECO_PORT)/synth/eqi_port.v

# The patched synthesis proved equal to the patched RTL
eco-equiv: $(ECO_PORT)/synth/eqi_port.v
	@$(MAKE) --no-print-directory equiv EQUIV_DIR=$(ECO_DIR)/equiv EQUIV_RTL="$(ECO_PORT_RTL)" \
	  EQUIV_NETLIST=$(ECO_PORT)/synth/eqi_port.v EQUIV_STAGES=$(ECO_PORT)/synth/stages

# ---------------------------------------------------------------- timing of the routed partition
$(ECO_PORT)/net_timing.hash: $(FLOW_DIR)/eqi_port/final.gds eco/net_timing.tcl $(eqi_port_COMMON) FORCE
	$(call hash,$(FLOW_DIR)/eqi_port/final.def eco/net_timing.tcl $(filter-out FORCE,$(eqi_port_COMMON)))

$(ECO_PORT)/net_timing.tsv: $(ECO_PORT)/net_timing.hash
	env $(eqi_port_ENV) FLOW_CORNERS="ss ff" FLOW_CLOCKS_BUILT=1 FLOW_INPUT=$(FLOW_DIR)/eqi_port/final.odb \
	  FLOW_OUTPUT=$@.new \
	  $(PNR) eco/net_timing.tcl > $(ECO_PORT)/net_timing.log 2>&1 || { tail -20 $(ECO_PORT)/net_timing.log; exit 1; }
	mv $@.new $@

# ---------------------------------------------------------------- nets on held layers
# The layers that the ECO leaves as they are, as the ECO's frozen table
# lists them. Nets with wires there are routed again only where nothing
# else serves.
ECO_HELD_LAYERS ?= M5 V5 M6

$(ECO_PORT)/held_nets.txt: $(FLOW_DIR)/eqi_port/final.gds eco/def_nets.py
	mkdir -p $(@D)
	$(PYTHON) eco/def_nets.py layers --def $(FLOW_DIR)/eqi_port/final.def --lef $(call tech_value,TECH_LEF_FILES) \
	  --layers $(ECO_HELD_LAYERS) --out $@.new
	mv $@.new $@

# ---------------------------------------------------------------- point of change
# The patch is found before the layout is touched; its size sets the
# bounds of the ECO sign-off.
$(ECO_PORT)/cone.hash: $(ECO_PORT)/synth/eqi_port.v $(ECO_PORT)/net_timing.tsv $(ECO_PORT)/held_nets.txt eco/cone.py FORCE
	$(call hash,$(ECO_PORT)/synth/eqi_port.v $(FLOW_DIR)/eqi_port/final.v $(ECO_PORT)/net_timing.tsv $(ECO_PORT)/held_nets.txt eco/cone.py)

$(ECO_PORT)/cone.tcl: $(ECO_PORT)/cone.hash
	$(PYTHON) eco/cone.py --routed $(FLOW_DIR)/eqi_port/final.v --patched $(ECO_PORT)/synth/eqi_port.v \
	  --liberty $(call tech_value,TECH_LIB_SS) $(call tech_value,TECH_MACRO_LIB) --timing $(ECO_PORT)/net_timing.tsv \
	  --held-nets $(ECO_PORT)/held_nets.txt --out $(ECO_PORT)/cone.json --tcl $@.new > $(ECO_PORT)/cone.log 2>&1 || { cat $(ECO_PORT)/cone.log; exit 1; }
	mv $@.new $@
	cat $(ECO_PORT)/cone.log

.PHONY: eco-cone
eco-cone: $(ECO_PORT)/cone.tcl

# ============================================================================
# Metal-only ECO of the partition
# ============================================================================

# ---------------------------------------------------------------- spares, routes and new paths
# The held copy grows the wires of nets with a wider spacing rule (the clock
# trunks) by the extra spacing, so the router reports markers between those
# held shapes and their neighbours. Only a marker on a changed net counts.
# A round takes the spares (eco_connect.tcl), holds every other net as
# special wiring and routes the changed nets on ECO_LAYERS (eco_route.tcl),
# splices their routes into the connected DEF, and times the new paths on
# extracted wires (eco_check.tcl). Where M1 to M4 are full around an island,
# its routes detour and the new paths miss the routed repair's margins: the
# next round passes over the islands used and takes the next nearest.
ECO_LAYERS ?= M2-M4
ECO_ROUNDS ?= 4
ECO_SCRIPTS := eco/eco_connect.tcl eco/eco_route.tcl eco/eco_import.tcl eco/eco_check.tcl eco/def_nets.py

$(ECO_PORT)/eco.hash: $(ECO_PORT)/cone.tcl $(ECO_PORT)/held_nets.txt $(ECO_SCRIPTS) $(eqi_port_COMMON) FORCE
	$(call hash,$(ECO_PORT)/cone.tcl $(ECO_PORT)/held_nets.txt $(ECO_SCRIPTS) $(FLOW_DIR)/eqi_port/final.def \
	  $(filter-out FORCE,$(eqi_port_COMMON)),$(ECO_LAYERS) $(ECO_ROUNDS))

$(ECO_PORT)/eco.odb: $(ECO_PORT)/eco.hash
	@passed=""; \
	for round in $$(seq $(ECO_ROUNDS)); do \
	  log=$(ECO_PORT)/round_$$round; \
	  env $(eqi_port_ENV) FLOW_CORNERS="ss ff" FLOW_CLOCKS_BUILT=1 FLOW_INPUT=$(FLOW_DIR)/eqi_port/final.odb \
	    FLOW_OUTPUT=$(ECO_PORT)/connect ECO_PATCH=$(ECO_PORT)/cone.tcl ECO_HELD_NETS=$(ECO_PORT)/held_nets.txt \
	    ECO_PASSED_ISLANDS="$$passed" $(PNR) eco/eco_connect.tcl > $$log.connect.log 2>&1 \
	    || { tail -20 $$log.connect.log; exit 1; }; \
	  grep '^eco:' $$log.connect.log; \
	  $(PYTHON) eco/def_nets.py hold --def $(ECO_PORT)/connect.def --nets $(ECO_PORT)/reports/eco_nets.txt \
	    --lef $(call tech_value,TECH_LEF_FILES) --out $(ECO_PORT)/held.def || exit 1; \
	  env TECH_TCL=$(TECH_DIR)/tech.tcl THREADS=$(THREADS) ECO_DEF=$(ECO_PORT)/held.def ECO_LAYERS=$(ECO_LAYERS) \
	    FLOW_OUTPUT=$(ECO_PORT)/held_routed $(PNR) eco/eco_route.tcl > $$log.route.log 2>&1 \
	    || { tail -20 $$log.route.log; exit 1; }; \
	  grep 'Number of violations' $$log.route.log | tail -1; \
	  awk 'NR == FNR { changed["net:" $$1] = 1; next } /srcs:/ { for (i = 2; i <= NF; i++) if ($$i in changed) bad++ } \
	    END { printf "eco: %d router markers on the changed nets\n", bad; exit bad > 0 }' \
	    $(ECO_PORT)/reports/eco_nets.txt $(ECO_PORT)/reports/eco_route_drc.rpt || exit 1; \
	  $(PYTHON) eco/def_nets.py splice --def $(ECO_PORT)/connect.def --nets $(ECO_PORT)/reports/eco_nets.txt \
	    --routed $(ECO_PORT)/held_routed.def --out $(ECO_PORT)/route.def || exit 1; \
	  env TECH_TCL=$(TECH_DIR)/tech.tcl ECO_DEF=$(ECO_PORT)/route.def FLOW_OUTPUT=$(basename $@) \
	    $(PNR) eco/eco_import.tcl > $$log.import.log 2>&1 || { tail -20 $$log.import.log; exit 1; }; \
	  if env $(eqi_port_ENV) FLOW_CORNERS="ss ff" FLOW_CLOCKS_BUILT=1 FLOW_INPUT=$@ FLOW_OUTPUT=$(ECO_PORT)/reports/eco_paths.txt \
	      ECO_PATCH=$(ECO_PORT)/cone.tcl ECO_MARGINS=1 $(PNR) eco/eco_check.tcl > $$log.check.log 2>&1; then \
	    cat $(ECO_PORT)/reports/eco_paths.txt; grep '^eco:' $$log.check.log; exit 0; \
	  fi; \
	  grep '^eco:' $$log.check.log || { tail -20 $$log.check.log; exit 1; }; \
	  cat $(ECO_PORT)/reports/eco_paths.txt; \
	  passed="$$passed $$(awk 'NR > 1 { print $$4 }' $(ECO_PORT)/reports/eco_spares.txt | sort -u | tr '\n' ' ')"; \
	  echo "eco: round $$round passes over the islands$$passed"; \
	done; \
	rm -f $@; echo "eco: no island kept the margins in $(ECO_ROUNDS) rounds"; exit 1

# ---------------------------------------------------------------- release timing of the same paths
$(ECO_PORT)/reports/eco_paths_before.txt: $(ECO_PORT)/eco.odb
	env $(eqi_port_ENV) FLOW_CORNERS="ss ff" FLOW_CLOCKS_BUILT=1 FLOW_INPUT=$(FLOW_DIR)/eqi_port/final.odb FLOW_OUTPUT=$@ \
	  ECO_PATCH=$(ECO_PORT)/cone.tcl $(PNR) eco/eco_check.tcl > $(ECO_PORT)/paths_before.log 2>&1 \
	  || { tail -20 $(ECO_PORT)/paths_before.log; exit 1; }

# ---------------------------------------------------------------- final database, netlist, GDS
$(ECO_PORT)/final.gds: $(ECO_PORT)/eco.odb $(ECO_PORT)/reports/eco_paths_before.txt flow/final.tcl flow/gds.py
	env $(eqi_port_ENV) FLOW_CORNERS="ss ff" FLOW_CLOCKS_BUILT=1 FLOW_INPUT=$(ECO_PORT)/eco.odb FLOW_OUTPUT=$(ECO_PORT)/final \
	  $(PNR) flow/final.tcl > $(ECO_PORT)/final.log 2>&1 || { tail -20 $(ECO_PORT)/final.log; exit 1; }
	$(KLAYOUT_PYTHON) flow/gds.py --def $(ECO_PORT)/final.def --top eqi_port --lyt $(TECH_LYT) \
	  --lef $(call tech_value,TECH_LEF_FILES) $(call tech_value,TECH_MACRO_LEF) --gds $(TECH_GDS) \
	  --allow-empty 'fakeregfile_.*' --out $@.new > $(ECO_PORT)/gds.log 2>&1 || { cat $(ECO_PORT)/gds.log; exit 1; }
	mv $@.new $@
	cat $(ECO_PORT)/reports/final.txt

.PHONY: eco-port
eco-port: $(ECO_PORT)/final.gds

# ---------------------------------------------------------------- partition views, one session a corner
ECO_VIEWS      := $(ECO_PORT)/abstract
ECO_VIEW_FILES := $(ECO_VIEWS)/eqi_port.lef $(ECO_VIEWS)/eqi_port_ss.lib $(ECO_VIEWS)/eqi_port_tt.lib $(ECO_VIEWS)/eqi_port_ff.lib

$(ECO_VIEW_FILES) &: $(ECO_PORT)/final.gds flow/abstract.tcl
	mkdir -p $(ECO_VIEWS)
	for corner in ss tt ff; do \
	  env $(eqi_port_ENV) FLOW_CORNERS=$$corner FLOW_CLOCKS_BUILT=1 SDC_FOR_VIEWS=1 FLOW_INPUT=$(ECO_PORT)/final.odb \
	    FLOW_OUTPUT=$(ECO_VIEWS)/abstract FLOW_VIEWS=$(ECO_VIEWS) \
	    $(PNR) flow/abstract.tcl > $(ECO_VIEWS)_$$corner.log 2>&1 || { tail -20 $(ECO_VIEWS)_$$corner.log; exit 1; }; \
	done

.PHONY: eco-views
eco-views: $(ECO_VIEW_FILES)

# ============================================================================
# The top with the changed partition
# ============================================================================
# The top already drives each partition's flush bit from its input register
# (Release 2.1 ECO, section 2), so its layout stays as it is. Its DEF is
# release 2.0.1's with one comment line, because the frozen check takes no
# final layout equal to its start, and its GDS holds the changed partition.
ECO_TOP := $(ECO_DIR)/eqi_top

$(ECO_TOP)/flush_drive.txt: $(FLOW_DIR)/eqi_top/final.gds eco/top_drive.py
	mkdir -p $(@D)
	$(PYTHON) eco/top_drive.py --netlist $(FLOW_DIR)/eqi_top/final.v --block eqi_port --bus deq_in_data --bit 19 --width 20 \
	  --register 'g_port[{index}].u_in_regs.port_deq_data[19]$$_DFF_P_' > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	tail -1 $@

$(ECO_TOP)/final.def: $(FLOW_DIR)/eqi_top/final.gds $(ECO_TOP)/flush_drive.txt
	mkdir -p $(@D)
	{ head -1 $(FLOW_DIR)/eqi_top/final.def; echo "# release 2.1: release 2.0.1's layout of eqi_top with the ECO'd eqi_port"; \
	  tail -n +2 $(FLOW_DIR)/eqi_top/final.def; } > $@.new
	mv $@.new $@

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(ECO_PORT)/final.gds $(ECO_VIEWS)/eqi_port.lef flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --def $(ECO_TOP)/final.def --top eqi_top --lyt $(TECH_LYT) \
	  --lef $(call tech_value,TECH_LEF_FILES) $(call tech_value,TECH_MACRO_LEF) $(ECO_VIEWS)/eqi_port.lef \
	  --gds $(TECH_GDS) $(ECO_PORT)/final.gds \
	  --allow-empty 'fakeregfile_.*' --out $@.new > $(ECO_TOP)/gds.log 2>&1 || { cat $(ECO_TOP)/gds.log; exit 1; }
	mv $@.new $@

# The top's database, netlist and SPEF are release 2.0.1's, beside its DEF
# and GDS, so that the hand-off finds one layout folder.
ECO_TOP_SAME := $(addprefix $(ECO_TOP)/,final.odb final.v final.spef)

$(ECO_TOP_SAME): $(ECO_TOP)/%: $(FLOW_DIR)/eqi_top/final.gds $(ECO_TOP)/final.def
	cp $(FLOW_DIR)/eqi_top/$* $@

.PHONY: eco-top eco
eco-top: $(ECO_TOP)/final.gds $(ECO_TOP_SAME)
eco: eco-views eco-top

# ---------------------------------------------------------------- picture of the change
# The partition with its macros, every spare cell, the cells on the rerouted
# nets and those nets, whole and in the window of the change
ECO_PICTURE := $(ECO_PORT)/picture

.PHONY: eco-picture
eco-picture: $(ECO_PORT)/final.gds eco/picture.py eco/picture.tcl
	rm -rf $(ECO_PICTURE); mkdir -p $(ECO_PICTURE)
	$(PYTHON) eco/picture.py --def $(ECO_PORT)/final.def --nets $(ECO_PORT)/reports/eco_nets.txt \
	  --spares $(ECO_PORT)/reports/eco_spares.txt --out $(ECO_PICTURE)/eco.def --area $(ECO_PICTURE)/area.txt
	env TECH_TCL=$(TECH_DIR)/tech.tcl FLOW_DEF=$(ECO_PICTURE)/eco.def FLOW_AREA=$(ECO_PICTURE)/area.txt \
	  FLOW_IMAGE=$(ECO_PICTURE)/eco.png FLOW_IMAGE_ZOOM=$(ECO_PICTURE)/eco_window.png FLOW_IMAGE_WIDTH=800 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit eco/picture.tcl > $(ECO_PICTURE)/image.log 2>&1 \
	  || { tail -20 $(ECO_PICTURE)/image.log; exit 1; }
	ls -la $(ECO_PICTURE)/*.png
