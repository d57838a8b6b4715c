# ============================================================================
# sim.mk
# Runs the pipe's testbench in Poppy, four-state
# ============================================================================

# Include after tb/bench.mk, whose source and run lists are reused.
POPPY_DIR  ?= $(BENCH_DIR)/poppy
POPPY_RUNS ?= $(BENCH_RUNS)

.PHONY: bench-poppy

$(POPPY_DIR)/files.f: $(BENCH_RTL) $(BENCH_TB) $(BENCH_INC)
	@mkdir -p $(POPPY_DIR)
	@printf '%s\n' -Irtl -Itb --timescale 1ns/1ps $(BENCH_RTL) $(BENCH_TB) > $@

# Same verdict rule as the Verilator runs: the last line must be BENCH PASS.
bench-poppy: $(POPPY_DIR)/files.f
	@mkdir -p $(POPPY_DIR)/logs
	@failed=0; \
	for run in $(POPPY_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD)"; \
	  log=$(POPPY_DIR)/logs/$$(echo $$run | tr '=,' '-_').log; \
	  poppy sim -f $(POPPY_DIR)/files.f --top $(BENCH_TOP) $$args > $$log 2>&1; \
	  verdict=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -1); \
	  printf '%-24s %s\n' "$$run" "$$verdict"; \
	  case "$$verdict" in "BENCH PASS") ;; *) failed=1 ;; esac; \
	done; \
	exit $$failed
