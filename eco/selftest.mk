# ============================================================================
# selftest.mk
# Mutants that the enable check must reject
# ============================================================================
# Each case patches one enable of a copy of the patched tree and runs
# eco-enables on it. A case is caught when the check exits non-zero and its
# last line is ENABLES FAIL with the expected assertion first.

ENABLES_CASES := enables_map_gate_open enables_read_without_valid

expect.enables_map_gate_open      := map_write_gate
expect.enables_read_without_valid := read_bank_upper

.PHONY: eco-selftest $(addprefix selftest-,$(ENABLES_CASES))

eco-selftest:
	@passed=0; failed=0; \
	for case in $(ENABLES_CASES); do \
	  if $(MAKE) --no-print-directory selftest-$$case; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

$(addprefix selftest-,$(ENABLES_CASES)): selftest-%: $(ECO_TREE)/applied.txt
	@rm -rf $(case_dir) && mkdir -p $(case_dir)
	@cp -r $(ECO_TREE) $(case_dir)/tree
	@patch -d $(case_dir)/tree -p1 --no-backup-if-mismatch -s < tests/cases/$*.patch \
	  || { echo "missed $*: the patch does not apply"; exit 1; }
	@status=0; $(MAKE) --no-print-directory eco-enables ENABLES_TREE=$(case_dir)/tree ENABLES_DIR=$(case_dir) \
	  > $(case_dir)/enables.log 2>&1 || status=$$?; \
	last=$$(grep -v -e '^\s*$$' -e '^make' $(case_dir)/enables.log | tail -1); \
	case "$$last" in \
	  "ENABLES FAIL "*" first $(expect.$*): "*) \
	    if [ $$status -ne 0 ]; then echo "caught $*: $$(echo "$$last" | cut -c1-140)"; exit 0; fi ;; \
	esac; \
	echo "missed $*: exit $$status, last line '$$last'"; tail -5 $(case_dir)/enables.log; exit 1
