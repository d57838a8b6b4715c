# ============================================================================
# eco.mk
# Release 1.1: patched sources and the partition's functional ECO
# ============================================================================
# Release 1.0's sources stay as they are. The patches in eco/patches are
# applied, in the order of their names, to a copy of rtl/ and tb/, and the
# patched partition is synthesized from that copy. The ECO itself works on
# the routed database of release 1.0.

ECO_DIR      := $(BUILD)/eco
ECO_TREE     := $(ECO_DIR)/tree
ECO_PATCHES  := $(sort $(wildcard eco/patches/*.patch))
ECO_SOURCES  := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/*/*.sv))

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

# ---------------------------------------------------------------- patched synthesis
# The partition's RTL from the patched copy, by the synthesis script and
# settings of release 1.0.
ECO_PORT      := $(ECO_DIR)/eqi_port
ECO_PORT_RTL   = $(addprefix $(ECO_TREE)/,$(eqi_port_RTL))

$(ECO_PORT)/synth.hash: $(ECO_TREE)/applied.txt tools/synth.tcl $(eqi_port_SOURCES) FORCE
	$(call hash,$(ECO_PORT_RTL) tools/synth.tcl $(eqi_port_SOURCES),$(ECO_PORT_RTL))

$(ECO_PORT)/synth/eqi_port.v: $(ECO_PORT)/synth.hash
	mkdir -p $(@D)
	env $(eqi_port_ENV) SYNTH_TOP=eqi_port SYNTH_RTL="$(ECO_PORT_RTL)" SYNTH_BLACKBOX="" \
	  SYNTH_SDC=constraints/eqi_port.sdc SYNTH_OUT=$(@D) $(SYNTH) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }

.PHONY: eco-synth
eco-synth: $(ECO_PORT)/synth/eqi_port.v

# ---------------------------------------------------------------- cone
# The patch is found before the layout is touched; its size sets the
# bounds of the ECO sign-off.
$(ECO_PORT)/cone.hash: $(ECO_PORT)/synth/eqi_port.v $(ECO_PORT)/net_timing.tsv eco/cone.py FORCE
	$(call hash,$(ECO_PORT)/synth/eqi_port.v $(FLOW_DIR)/eqi_port/final.v $(ECO_PORT)/net_timing.tsv eco/cone.py)

$(ECO_PORT)/cone.tcl: $(ECO_PORT)/cone.hash
	$(PYTHON) eco/cone.py --routed $(FLOW_DIR)/eqi_port/final.v --patched $(ECO_PORT)/synth/eqi_port.v \
	  --liberty $(call tech_value,TECH_LIB_SS) $(call tech_value,TECH_MACRO_LIB) --timing $(ECO_PORT)/net_timing.tsv \
	  --out $(ECO_PORT)/cone.json --tcl $@.new > $(ECO_PORT)/cone.log 2>&1 || { cat $(ECO_PORT)/cone.log; exit 1; }
	mv $@.new $@
	cat $(ECO_PORT)/cone.log

# ---------------------------------------------------------------- ECO on the routed partition
$(ECO_PORT)/eco.hash: $(ECO_PORT)/cone.tcl eco/eco_port.tcl $(FLOW_DIR)/eqi_port/final.gds $(eqi_port_COMMON) FORCE
	$(call hash,$(ECO_PORT)/cone.tcl eco/eco_port.tcl $(FLOW_DIR)/eqi_port/final.odb $(filter-out FORCE,$(eqi_port_COMMON)))

$(ECO_PORT)/eco.odb: $(ECO_PORT)/eco.hash
	env $(eqi_port_ENV) FLOW_CORNERS="ss ff" FLOW_CLOCKS_BUILT=1 FLOW_INPUT=$(FLOW_DIR)/eqi_port/final.odb \
	  FLOW_OUTPUT=$(basename $@) ECO_PATCH=$(ECO_PORT)/cone.tcl \
	  $(PNR) eco/eco_port.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
	grep '^eco:' $(basename $@).log

# ---------------------------------------------------------------- final database, netlist, GDS
$(ECO_PORT)/final.gds: $(ECO_PORT)/eco.odb flow/final.tcl flow/gds.py
	env $(eqi_port_ENV) FLOW_CORNERS="ss ff" FLOW_CLOCKS_BUILT=1 FLOW_INPUT=$(ECO_PORT)/eco.odb FLOW_OUTPUT=$(ECO_PORT)/final \
	  $(PNR) flow/final.tcl > $(ECO_PORT)/final.log 2>&1 || { tail -20 $(ECO_PORT)/final.log; exit 1; }
	$(KLAYOUT_PYTHON) flow/gds.py --def $(ECO_PORT)/final.def --top eqi_port --lyt $(TECH_LYT) \
	  --lef $(call tech_value,TECH_LEF_FILES) $(call tech_value,TECH_MACRO_LEF) --gds $(TECH_GDS) \
	  --allow-empty 'fakeregfile_.*' --out $@.new > $(ECO_PORT)/gds.log 2>&1 || { cat $(ECO_PORT)/gds.log; exit 1; }
	mv $@.new $@
	cat $(ECO_PORT)/reports/final.txt

# ---------------------------------------------------------------- partition views, one session a corner
# The same files that the top's flow reads (flow/flow.mk).
ECO_VIEWS      := $(TOP_PORT_VIEWS)
ECO_VIEW_FILES := $(TOP_PORT_VIEW_FILES)

$(ECO_VIEW_FILES) &: $(ECO_PORT)/final.gds flow/abstract.tcl
	mkdir -p $(ECO_VIEWS)
	for corner in ss tt ff; do \
	  env $(eqi_port_ENV) FLOW_CORNERS=$$corner FLOW_CLOCKS_BUILT=1 SDC_FOR_VIEWS=1 FLOW_INPUT=$(ECO_PORT)/final.odb \
	    FLOW_OUTPUT=$(ECO_VIEWS)/abstract FLOW_VIEWS=$(ECO_VIEWS) \
	    $(PNR) flow/abstract.tcl > $(ECO_VIEWS)_$$corner.log 2>&1 || { tail -20 $(ECO_VIEWS)_$$corner.log; exit 1; }; \
	done

# ---------------------------------------------------------------- top with the ECO'd partition
# Since release 1.2 the top is built by its own flow with the ECO'd
# partition's views (flow/flow.mk).
ECO_TOP := $(FLOW_DIR)/eqi_top

.PHONY: eco-cone eco-port eco-views eco-top eco
eco-cone:  $(ECO_PORT)/cone.tcl
eco-port:  $(ECO_PORT)/final.gds
eco-views: $(ECO_VIEWS)/eqi_port.lef
eco-top:   eqi_top-final
eco:       eco-views eco-top

# ---------------------------------------------------------------- timing of the routed partition
$(ECO_PORT)/net_timing.tsv: $(FLOW_DIR)/eqi_port/final.gds eco/net_timing.tcl
	mkdir -p $(@D)
	env $(eqi_port_ENV) FLOW_CLOCKS_BUILT=1 FLOW_INPUT=$(FLOW_DIR)/eqi_port/final.odb ECO_SPEF=$(FLOW_DIR)/eqi_port/final.spef \
	  FLOW_OUTPUT=$@.new $(PNR) eco/net_timing.tcl > $(ECO_PORT)/net_timing.log 2>&1 || { tail -20 $(ECO_PORT)/net_timing.log; exit 1; }
	mv $@.new $@

# ---------------------------------------------------------------- picture of the ECO
# The partition's macros, the new cells, the cells on the nets routed again
# and those nets' wires.
$(ECO_PORT)/reports/eco.png: $(ECO_PORT)/final.gds eco/picture.py flow/image.tcl
	$(PYTHON) eco/picture.py --def $(ECO_PORT)/final.def --nets $(ECO_PORT)/reports/eco_nets.txt --out $(ECO_PORT)/reports/eco_picture.def
	env TECH_TCL=$(TECH_DIR)/tech.tcl FLOW_DEF=$(ECO_PORT)/reports/eco_picture.def FLOW_IMAGE=$@ FLOW_IMAGE_WIDTH=700 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/image.tcl > $(ECO_PORT)/reports/eco_picture.log 2>&1 \
	  || { tail -5 $(ECO_PORT)/reports/eco_picture.log; exit 1; }

.PHONY: eco-picture
eco-picture: $(ECO_PORT)/reports/eco.png
