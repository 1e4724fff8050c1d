# Murphi models of the scoreboard ordering rules, run outside CI

MODEL_BUILD ?= build/model
RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

MODELS := ordering_ops ordering_pipeline

# constants that each model must need: set false, the checker has to fail
VARIANTS := ordering_ops:R1_RULE ordering_pipeline:R1_RULE \
            ordering_pipeline:R1_FROM_NEXT_PAIR ordering_pipeline:R1_ADMIT_FROM_NEXT_PAIR

.PHONY: model model-variants
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.checker

model: $(MODELS:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# the log is kept only when the checker finds no error within the time limit
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.checker
	timeout $(MODEL_TIMEOUT) $< > $@.part 2>&1 || { tail -40 $@.part; exit 1; }
	grep -v "states explored\|liveness constraints proved" $@.part | tail -8
	mv $@.part $@

model-variants:
	mkdir -p $(MODEL_BUILD)/variants
	for variant in $(VARIANTS); do \
	  name=$${variant%%:*}; constant=$${variant##*:}; \
	  base=$(MODEL_BUILD)/variants/$$name-$$constant; \
	  sed "s/^  $$constant: true;/  $$constant: false;/" model/$$name.m > $$base.m; \
	  $(RUMUR) --threads $(MODEL_THREADS) --output $$base.c $$base.m || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$base.checker $$base.c -lpthread || exit 1; \
	  if timeout $(MODEL_TIMEOUT) $$base.checker > $$base.log 2>&1; then \
	    echo "$$name without $$constant: no counterexample"; exit 1; \
	  fi; \
	  echo "$$name without $$constant: $$(grep -A2 'error trace for' $$base.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	done
