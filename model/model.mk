# ============================================================================
# model.mk
# Build and run the migration and pipeline models
# ============================================================================

MODEL_DIR     ?= build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODEL_CC      ?= gcc
MODEL_CFLAGS  := -O2 -mcx16
MODEL_RUMUR   := rumur --threads $(MODEL_THREADS) --colour off

.PHONY: model model-cases
.PRECIOUS: $(MODEL_DIR)/%.c

# ============================================================================
# Verifiers
# ============================================================================

$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(@D)
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# ============================================================================
# Both models with the design as specified
# ============================================================================

model: $(MODEL_DIR)/migrate.verifier $(MODEL_DIR)/pipeline.verifier
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/migrate.verifier > $(MODEL_DIR)/migrate.log \
	  || { tail -n 40 $(MODEL_DIR)/migrate.log; exit 1; }
	grep -E 'No error|states,' $(MODEL_DIR)/migrate.log
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/pipeline.verifier > $(MODEL_DIR)/pipeline.log \
	  || { tail -n 40 $(MODEL_DIR)/pipeline.log; exit 1; }
	grep -E 'No error|states,' $(MODEL_DIR)/pipeline.log

# ============================================================================
# Counterexamples: one design rule turned off, each run must fail as named
# ============================================================================

# model, constant, value, expected failure
model_case = \
	sed 's/^\(  $(2): *\)[a-z]*;/\1$(3);/' model/$(1).m > $(MODEL_DIR)/cases/$(2).m && \
	grep -q '^  $(2): *$(3);' $(MODEL_DIR)/cases/$(2).m && \
	$(MODEL_RUMUR) --output $(MODEL_DIR)/cases/$(2).c $(MODEL_DIR)/cases/$(2).m && \
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/cases/$(2).verifier $(MODEL_DIR)/cases/$(2).c -lpthread && \
	! timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/cases/$(2).verifier > $(MODEL_DIR)/cases/$(2).log && \
	grep -q '$(4)' $(MODEL_DIR)/cases/$(2).log && \
	echo "$(2)=$(3): $(4)" || \
	{ echo "$(2)=$(3): expected '$(4)', see $(MODEL_DIR)/cases/$(2).log"; exit 1; }

model-cases:
	@mkdir -p $(MODEL_DIR)/cases
	@$(call model_case,migrate,MATCH_CLASS,false,flow left the queue manager out of order)
	@$(call model_case,pipeline,BUSY_AFTER_HIT,false,queue without an owner holds no descriptors)
	@$(call model_case,pipeline,FORWARD_SAME_CYCLE,false,egress differs from the sequential map)
	@$(call model_case,pipeline,MIGRATION_TO_OLDER,true,egress differs from the sequential map)
	@$(call model_case,pipeline,ALLOCATION_IS_USE,false,queue without an owner holds no descriptors)
	@$(call model_case,pipeline,TICK_ZEROES_IN_FLIGHT,false,table view differs from the sequential table)
	@$(call model_case,pipeline,TICK_MARKS_FIRST,false,table view differs from the sequential table)
