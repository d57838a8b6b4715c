# ============================================================================
# scan_shift.mk
# Scan chain trace and shift simulation of both levels
# ============================================================================
# The routed netlists are checked by default. Another netlist is named
# explicitly, for example the placed ones that scan-netlist-LEVEL writes:
#   make scan-shift-port SCAN_PORT_NETLIST=build/scan/eqi_port_placed.v
# The top run takes the partition's netlist from SCAN_PORT_NETLIST as well.

SCAN_DIR          ?= $(BUILD)/scan
SCAN_PORT_NETLIST ?= $(FLOW_DIR)/eqi_port/final.v
SCAN_TOP_NETLIST  ?= $(FLOW_DIR)/eqi_top/final.v
SCAN_PORT_DIR     ?= $(SCAN_DIR)/eqi_port
SCAN_TOP_DIR      ?= $(SCAN_DIR)/eqi_top
SCAN_JOBS         ?= 4
SCAN_MODELS       := tb/cells/ICGx2_ASAP7_75t_L.sv models/fakeregfile_128x64.sv
SCAN_LIBERTY       = $(shell sed -n 's/^TECH_LIB_SS *= *//p' $(TECH_DIR)/tech.mk 2>/dev/null)

.PHONY: scan-shift-port scan-shift-top scan-netlist-eqi_port scan-netlist-eqi_top

# ---------------------------------------------------------------- one level
# $(call scan_shift,level,netlist,folder,partition netlist): passes on exit 0
# with SCAN PASS as the last line.
define scan_shift
mkdir -p $(3); \
$(PYTHON) scripts/scan_shift.py --top $(1) --netlist $(2) --out $(3) \
  $(if $(4),--partition eqi_port=$(4)) $(addprefix --liberty ,$(SCAN_LIBERTY)) \
  $(addprefix --model ,$(SCAN_MODELS)) --harness scripts/scan_shift.sv --jobs $(SCAN_JOBS) \
  2>&1 | tee $(3).log; status=$${PIPESTATUS[0]}; \
[ $$status -eq 0 ] && [ "$$(tail -1 $(3).log)" = "SCAN PASS" ]
endef

scan-shift-port:
	@$(call scan_shift,eqi_port,$(SCAN_PORT_NETLIST),$(SCAN_PORT_DIR))

scan-shift-top:
	@$(call scan_shift,eqi_top,$(SCAN_TOP_NETLIST),$(SCAN_TOP_DIR),$(SCAN_PORT_NETLIST))

# ---------------------------------------------------------------- placed netlists
# Written from the detailed placement as it stands; the layout is not rerun.
scan-netlist-eqi_port scan-netlist-eqi_top: scan-netlist-%:
	@mkdir -p $(SCAN_DIR)
	@env FLOW_INPUT=$(FLOW_DIR)/$*/5_dpl.odb FLOW_OUTPUT=$(SCAN_DIR)/$*_placed.v \
	  $(PNR) scripts/scan_shift.tcl > $(SCAN_DIR)/$*_placed.log 2>&1 \
	  || { tail -5 $(SCAN_DIR)/$*_placed.log; exit 1; }
	@echo "scan: $(SCAN_DIR)/$*_placed.v from $(FLOW_DIR)/$*/5_dpl.odb"
