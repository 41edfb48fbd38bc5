# Protocol models: make model

RUMUR          ?= rumur
MODEL_CC       ?= cc
MODEL_BUILD    := $(BUILD)/model
MODEL_THREADS  := 2
MODEL_SECONDS  := 300

# each model with the deadlock check that suits it
MODEL_DEADLOCK_iocu_messages := stuck
MODEL_DEADLOCK_iocu_pipeline := stuttering

# the ECO revision with its wide-share fallback, each expected to pass
MODEL_ECO := iocu_messages-ECO-1 iocu_pipeline-ECO-1

# variants that drop one rule, each expected to fail
MODEL_MUTANTS := $(foreach v,1 2 3 4 5 6 7 8 9,iocu_messages-MUTATION-$(v)) \
                 $(foreach v,1 2 3 4 5,iocu_pipeline-VARIANT-$(v)) \
                 $(foreach v,10 11,iocu_messages-MUTATION-$(v)) \
                 $(foreach v,6 7 8,iocu_pipeline-VARIANT-$(v))

.PHONY: model model-clean
model: $(MODEL_BUILD)/iocu_messages.pass $(MODEL_BUILD)/iocu_pipeline.pass \
       $(MODEL_ECO:%=$(MODEL_BUILD)/%.pass) \
       $(MODEL_MUTANTS:%=$(MODEL_BUILD)/%.fail)

model-clean:
	rm -rf $(MODEL_BUILD)

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) \
	  --deadlock-detection $(MODEL_DEADLOCK_$*) --output $@ $<

# A revision is its model with one constant changed, named MODEL-KEY-VALUE.
$(MODEL_BUILD)/%.m: model/iocu_messages.m model/iocu_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	@set -e; \
	  name=$*; base=$${name%%-*}; rest=$${name#*-}; key=$${rest%%-*}; value=$${rest#*-}; \
	  sed "s/^  $$key : 0;/  $$key : $$value;/" model/$$base.m > $@; \
	  grep -q "^  $$key : $$value;" $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) \
	  --deadlock-detection $(MODEL_DEADLOCK_$(firstword $(subst -, ,$*))) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# A pass needs a clean exit and the checker's own verdict. A time-out or
# any error fails.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	@rm -f $@
	@timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	  status=$$?; \
	  grep -v 'thread [0-9]*:' $(MODEL_BUILD)/$*.log | tail -n 12; \
	  if [ $$status -eq 124 ]; then echo "$*: time-out after $(MODEL_SECONDS) s"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then echo "$*: failed ($$status)"; exit 1; fi; \
	  grep -q 'No error found' $(MODEL_BUILD)/$*.log || { echo "$*: no verdict"; exit 1; }
	touch $@

# A mutant must stop on an error of its own: a time-out or a clean run
# means the checks missed the dropped rule.
$(MODEL_BUILD)/%.fail: model/iocu_messages.m model/iocu_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	@rm -f $@
	@set -e; \
	  name=$*; base=$${name%%-*}; rest=$${name#*-}; key=$${rest%%-*}; value=$${rest#*-}; \
	  sed "s/^  $$key : 0;/  $$key : $$value;/" model/$$base.m > $(MODEL_BUILD)/$$name.m; \
	  grep -q "^  $$key : $$value;" $(MODEL_BUILD)/$$name.m; \
	  deadlock=stuck; [ $$base = iocu_pipeline ] && deadlock=stuttering; \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection $$deadlock \
	    --output $(MODEL_BUILD)/$$name.c $(MODEL_BUILD)/$$name.m; \
	  $(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$$name.bin $(MODEL_BUILD)/$$name.c -lpthread; \
	  status=0; timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name.bin > $(MODEL_BUILD)/$$name.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "$$name: expected a failure, got status $$status"; exit 1; fi; \
	  grep -q 'error trace for the error' $(MODEL_BUILD)/$$name.log || { echo "$$name: no error trace"; exit 1; }; \
	  echo "$$name: fails as expected: $$(grep -A2 'error trace for the error' $(MODEL_BUILD)/$$name.log | sed -n 3p | sed 's/^[[:space:]]*//')"
	touch $@
