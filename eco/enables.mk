# ============================================================================
# enables.mk
# Map write gate and table read enables, in Verilator
# ============================================================================
# The partition of the patched copy runs random traffic under a bench that
# looks inside it. The run passes on exit 0 with ENABLES PASS as its last
# line; a failed build, a missing source, a crash or a run past
# ENABLES_WALL seconds all end in ENABLES FAIL.

ENABLES_TREE  ?= $(ECO_TREE)
ENABLES_DIR   ?= $(ECO_DIR)/enables
ENABLES_TOP   := eqi_enable_check
ENABLES_BENCH := eco/enables/$(ENABLES_TOP).sv
ENABLES_ARGS  ?= +seed=1 +cycles=6000
ENABLES_WALL  ?= 120
ENABLES_JOBS  ?= 4

.PHONY: eco-enables

eco-enables: $(ENABLES_TREE)/applied.txt
	@rm -rf $(ENABLES_DIR)/obj; mkdir -p $(ENABLES_DIR); \
	start=$$(date +%s.%N); \
	rtl=$$(ls $(ENABLES_TREE)/rtl/*.sv | grep -v '/eqi_pkg\.sv$$'); \
	status=0; \
	timeout $(ENABLES_WALL) verilator --binary --timing -Wno-fatal -j $(ENABLES_JOBS) --top-module $(ENABLES_TOP) \
	  -I$(ENABLES_TREE)/rtl --timescale 1ns/1ps -Mdir $(ENABLES_DIR)/obj \
	  $(ENABLES_TREE)/rtl/eqi_pkg.sv $$rtl models/fakeregfile_128x64.sv tb/cells/ICGx2_ASAP7_75t_L.sv \
	  $(ENABLES_BENCH) > $(ENABLES_DIR)/build.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ]; then \
	  tail -20 $(ENABLES_DIR)/build.log; echo "ENABLES FAIL build, exit $$status"; exit 1; \
	fi; \
	built=$$(date +%s.%N); \
	timeout $(ENABLES_WALL) $(ENABLES_DIR)/obj/V$(ENABLES_TOP) $(ENABLES_ARGS) > $(ENABLES_DIR)/run.log 2>&1 || status=$$?; \
	grep -E '^(enables|error):' $(ENABLES_DIR)/run.log; \
	verdict=$$(grep -v '^- ' $(ENABLES_DIR)/run.log | grep -v '^\s*$$' | tail -1); \
	printf 'enables: build %.1f s, run %.1f s, exit %d\n' $$(echo "$$built - $$start" | bc) $$(echo "$$(date +%s.%N) - $$built" | bc) $$status; \
	if [ $$status -eq 0 ] && [ "$$verdict" = "ENABLES PASS" ]; then echo "$$verdict"; \
	else case "$$verdict" in "ENABLES FAIL"*) echo "$$verdict" ;; *) echo "ENABLES FAIL run, exit $$status, last line '$$verdict'" ;; esac; exit 1; fi
