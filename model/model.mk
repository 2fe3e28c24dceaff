# ---------------------------------------------------------------------------
# model.mk  Protocol model runs
# ---------------------------------------------------------------------------

MODEL_SRC     ?= model
MODEL_OUT     ?= build/model
MODEL_THREADS := 4
MODEL_LIMIT   := 300

# ===========================================================================
# Sizes
# ===========================================================================

# Each run names its model file and the constants that differ from it.
MODEL_FILE_messages_line   := messages.m
MODEL_SIZE_messages_line   :=
MODEL_FILE_messages_victim := messages.m
MODEL_SIZE_messages_victim := PORTS=1 TAGS=3 RX_DEPTH=1 TX_DEPTH=1 OPEN=2 STORES=1
MODEL_FILE_messages_sets   := messages.m
MODEL_SIZE_messages_sets   := PORTS=1 SETS=2 CONTEXTS=3 RX_DEPTH=1 TX_DEPTH=1
MODEL_FILE_messages_poison := messages.m
MODEL_SIZE_messages_poison := PORTS=1 TAGS=2 OPEN=2 POISON=1
MODEL_FILE_bank_pipeline   := bank_pipeline.m
MODEL_SIZE_bank_pipeline   :=

MODEL_RUNS := messages_line messages_victim messages_sets messages_poison \
              bank_pipeline

MODEL_SOURCES := $(MODEL_SRC)/messages.m $(MODEL_SRC)/bank_pipeline.m

# ===========================================================================
# Targets
# ===========================================================================

.PHONY: model model-clean
.PRECIOUS: $(MODEL_OUT)/%.m $(MODEL_OUT)/%.c $(MODEL_OUT)/%.verifier

model: $(MODEL_RUNS:%=$(MODEL_OUT)/%.log)
	@cat $(MODEL_RUNS:%=$(MODEL_OUT)/%.summary)

model-clean:
	rm -rf $(MODEL_OUT)

# Runs go one after another, because each checker takes its own threads.
$(MODEL_OUT)/messages_victim.log: | $(MODEL_OUT)/messages_line.log
$(MODEL_OUT)/messages_sets.log:   | $(MODEL_OUT)/messages_victim.log
$(MODEL_OUT)/messages_poison.log: | $(MODEL_OUT)/messages_sets.log
$(MODEL_OUT)/bank_pipeline.log:   | $(MODEL_OUT)/messages_poison.log

# ===========================================================================
# Model at size
# ===========================================================================

# A size that names a constant the file lacks is an error, not a silent
# full-size run.
$(MODEL_OUT)/%.m: $(MODEL_SOURCES) $(MODEL_SRC)/model.mk
	@mkdir -p $(MODEL_OUT)
	@test -n "$(MODEL_FILE_$*)" || { echo "model: no run named $*"; exit 1; }
	cp $(MODEL_SRC)/$(MODEL_FILE_$*) $@.tmp
	@for constant in $(MODEL_SIZE_$*); do \
	  name=$${constant%=*}; value=$${constant#*=}; \
	  grep -q "^  $$name *: *[0-9]*;" $@.tmp || \
	    { echo "model: $(MODEL_FILE_$*) has no constant $$name"; exit 1; }; \
	  sed -i "s/^\(  $$name *: *\)[0-9]*;/\1$$value;/" $@.tmp; \
	  echo "  $$name = $$value"; \
	done
	mv $@.tmp $@

# ===========================================================================
# Checker
# ===========================================================================

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off \
	  --output $@ $<

$(MODEL_OUT)/%.verifier: $(MODEL_OUT)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# ===========================================================================
# Run
# ===========================================================================

# Only a run that ends with "No error found" and a state count within the
# limit passes. The full output stays in %.run when it fails.
$(MODEL_OUT)/%.log: $(MODEL_OUT)/%.verifier
	@rm -f $@ $(MODEL_OUT)/$*.summary
	@status=0; \
	timeout $(MODEL_LIMIT) $< > $(MODEL_OUT)/$*.run 2>&1 || status=$$?; \
	count=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s' \
	  $(MODEL_OUT)/$*.run | tail -1 | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 124 ]; then verdict=TIMEOUT; \
	elif [ $$status -ne 0 ]; then verdict=FAIL; \
	elif ! grep -q '^[[:space:]]*No error found' $(MODEL_OUT)/$*.run; then verdict=FAIL; \
	elif [ -z "$$count" ]; then verdict=FAIL; \
	else verdict=PASS; fi; \
	printf '%-16s %-8s %s\n' $* $$verdict "$$count" | tee $(MODEL_OUT)/$*.summary; \
	test $$verdict = PASS
	@mv $(MODEL_OUT)/$*.run $@
