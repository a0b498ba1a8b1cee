MODEL_DIR ?= model/murphi
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODELS := wcb_messages wcb_store_pipeline

MESSAGE_SWITCHES := DEMOTION_IN_BANK_ORDER EVICTION_PLACE_AT_CHOICE PROBE_NEWEST_SLOT DEMOTING_FRAME_TAKES_DIRTY_ONLY
PIPELINE_SWITCHES := DROP_AT_CHOICE EVICTION_PLACE_AT_CHOICE PROBE_WAITS_FOR_EVICTION PROBE_WAITS_FOR_OLDER_ONLY DEMOTION_WAITS_FOR_PROBE

RUMUR ?= rumur
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16

.PHONY: model model-counterexamples

model: $(MODELS:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# the log is kept only for a run that found no error
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	/usr/bin/time -f "wall %e s" ./$< > $@.run 2>&1 || { tail -n 40 $@.run; exit 1; }
	grep -q "No error found" $@.run
	grep -A2 "State Space Explored" $@.run | tail -n 1
	mv $@.run $@

# each switch turned off must give a counterexample, and the demoting-frame
# case needs a third store to its line
model-counterexamples:
	mkdir -p $(MODEL_BUILD)/counterexamples
	@set -e; \
	for pair in $(MESSAGE_SWITCHES:%=wcb_messages:%) $(PIPELINE_SWITCHES:%=wcb_store_pipeline:%); do \
	  model=$${pair%%:*}; switch=$${pair#*:}; \
	  base=$(MODEL_BUILD)/counterexamples/$${model}_$$switch; \
	  sed "s/^  $$switch: true;/  $$switch: false;/" $(MODEL_DIR)/$$model.m > $$base.m; \
	  if [ $$switch = DEMOTING_FRAME_TAKES_DIRTY_ONLY ]; then sed -i "s/^  MAX_STORES: 2;/  MAX_STORES: 3;/" $$base.m; fi; \
	  ! cmp -s $$base.m $(MODEL_DIR)/$$model.m || { echo "$$switch not found in $$model"; exit 1; }; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $$base.c $$base.m > /dev/null; \
	  $(CC) $(MODEL_CFLAGS) -o $$base.bin $$base.c -lpthread; \
	  if timeout 300 ./$$base.bin > $$base.log 2>&1; then \
	    echo "$$model with $$switch off: no counterexample"; exit 1; \
	  fi; \
	  grep -q "error trace" $$base.log || { echo "$$model with $$switch off: run failed"; exit 1; }; \
	  echo "$$model with $$switch off: $$(grep -m1 -E 'failed|Assertion' $$base.log | sed 's/^[[:space:]]*//')"; \
	done
