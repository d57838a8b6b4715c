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
