# ============================================================================
# enables.mk
# Map write gate and table read enables, in Verilator
# ============================================================================
# The partition runs random traffic under a bench that looks inside it. The
# run passes on exit 0 with ENABLES PASS as its last line; a failed build, a
# missing source, a crash or a run past ENABLES_WALL seconds all end in
# ENABLES FAIL.

ENABLES_TREE  ?= .
ENABLES_DIR   ?= $(OWN_DIR)/enables
ENABLES_TOP   := eqi_enable_check
ENABLES_BENCH := scripts/$(ENABLES_TOP).sv
ENABLES_ARGS  ?= +seed=1 +cycles=6000
ENABLES_WALL  ?= 120
ENABLES_JOBS  ?= 4

.PHONY: enables

enables:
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

# ---------------------------------------------------------------- mutants that the check must reject
# Each case patches one enable of a copy of rtl/ and runs the check on it. A
# case is caught when the check exits non-zero and its last line is ENABLES
# FAIL with the expected assertion first.
ENABLES_CASES := enables_map_gate_open enables_read_without_valid

expect.enables_map_gate_open      := map_write_gate
expect.enables_read_without_valid := read_bank_upper

.PHONY: enables-selftest $(addprefix selftest-,$(ENABLES_CASES))

enables-selftest:
	@passed=0; failed=0; \
	for case in $(ENABLES_CASES); do \
	  if $(MAKE) --no-print-directory selftest-$$case; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

$(addprefix selftest-,$(ENABLES_CASES)): selftest-%:
	@rm -rf $(case_dir) && mkdir -p $(case_dir)/tree
	@cp -r rtl $(case_dir)/tree/
	@patch -d $(case_dir)/tree -p1 --no-backup-if-mismatch -s < tests/cases/$*.patch \
	  || { echo "missed $*: the patch does not apply"; exit 1; }
	@status=0; $(MAKE) --no-print-directory enables ENABLES_TREE=$(case_dir)/tree ENABLES_DIR=$(case_dir) \
	  > $(case_dir)/enables.log 2>&1 || status=$$?; \
	last=$$(grep -v -e '^\s*$$' -e '^make' $(case_dir)/enables.log | tail -1); \
	case "$$last" in \
	  "ENABLES FAIL "*" first $(expect.$*): "*) \
	    if [ $$status -ne 0 ]; then echo "caught $*: $$(echo "$$last" | cut -c1-140)"; exit 0; fi ;; \
	esac; \
	echo "missed $*: exit $$status, last line '$$last'"; tail -5 $(case_dir)/enables.log; exit 1
