# PROTOCOL MODELS
MODEL_BUILD := $(BUILD)/model
MODEL_CC    := cc -std=c11 -O2 -mcx16

# The message model checks deadlock as a state with no move. The pipeline model
# moves on every clock, so it checks instead that the traffic can always finish.
RUMUR_ftl_messages := --deadlock-detection stuck
RUMUR_ftl_pipeline := --deadlock-detection off

MESSAGE_CASES   := FIX_R2 FIX_R5 FIX_S1 DRAIN_RULE=0 DRAIN_RULE=1 FIX_S3 FIX_S5 FIX_M1 FIX_M2 FIX_M3
PIPELINE_CASES  := FIX_R1 FIX_R2 FIX_R3 FIX_R4 FIX_R5 FIX_S1 DRAIN_RULE=0 DRAIN_RULE=3 FIX_S4 FIX_S5 FIX_S6 \
	FIX_M1 FIX_M2

# Switches that the pipeline as built does not need. Each must still pass.
PIPELINE_PASSES := FIX_M3 DRAIN_RULE=2

.PHONY: model model-cases
.SECONDARY: $(MODEL_BUILD)/ftl_messages.c $(MODEL_BUILD)/ftl_pipeline.c

$(MODEL_BUILD)/%.c: model/%.m model/model.mk
	@mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_$*) --threads $(THREADS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# Both models must pass with every fix in.
model: $(MODEL_BUILD)/ftl_messages $(MODEL_BUILD)/ftl_pipeline
	@for name in ftl_messages ftl_pipeline; do \
	  echo "$$name"; start=$$(date +%s); \
	  $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; status=$$?; \
	  grep -h "states, " $(MODEL_BUILD)/$$name.log; \
	  echo "$$name took $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    grep -h -A2 "error trace for\|violated" $(MODEL_BUILD)/$$name.log | head -4; \
	    echo "$$name failed, see $(MODEL_BUILD)/$$name.log"; exit 1; \
	  fi; \
	done

# Each fix switched off in turn must give a counterexample, and each switch
# in the pass list must give none. A switch is either NAME, which is set
# false, or NAME=VALUE. Counterexamples run on one thread so that every run
# prints the same shortest trace.
MODEL_CASES := $(addprefix ftl_messages:,$(addsuffix :fails,$(MESSAGE_CASES))) \
	$(addprefix ftl_pipeline:,$(addsuffix :fails,$(PIPELINE_CASES))) \
	$(addprefix ftl_pipeline:,$(addsuffix :passes,$(PIPELINE_PASSES)))

model-cases:
	@mkdir -p $(MODEL_BUILD)/cases
	@flags_ftl_messages='$(RUMUR_ftl_messages)'; flags_ftl_pipeline='$(RUMUR_ftl_pipeline)'; \
	for triple in $(MODEL_CASES); do \
	  model=$${triple%%:*}; expect=$${triple##*:}; switch=$${triple#*:}; switch=$${switch%:*}; \
	  name=$(MODEL_BUILD)/cases/$$model.$$(echo $$switch | tr -d =); \
	  case $$switch in \
	    *=*) sed "s/^  $${switch%%=*}: [0-9]*;/  $${switch%%=*}: $${switch#*=};/" model/$$model.m > $$name.m ;; \
	    *) sed "s/^  $$switch: true;/  $$switch: false;/" model/$$model.m > $$name.m ;; \
	  esac; \
	  if cmp -s model/$$model.m $$name.m; then echo "$$model $$switch: switch not found"; exit 1; fi; \
	  eval flags=\$$flags_$$model; threads=1; \
	  if [ $$expect = passes ]; then threads=$(THREADS); fi; \
	  rumur $$flags --threads $$threads --output $$name.c $$name.m > /dev/null || exit 1; \
	  $(MODEL_CC) -o $$name $$name.c -lpthread || exit 1; \
	  start=$$(date +%s); $$name > $$name.log 2>&1; status=$$?; took=$$(( $$(date +%s) - start )); \
	  found=$$(grep -h -A2 "error trace for" $$name.log | sed -n 3p | sed 's/^[[:space:]]*//'); \
	  if [ -z "$$found" ]; then found=$$(grep -h -m1 "violated:" $$name.log | sed 's/^[[:space:]]*//;s/:$$//'); fi; \
	  if [ $$expect = fails ]; then \
	    if [ -z "$$found" ]; then echo "$$model $$switch: no counterexample"; exit 1; fi; \
	    echo "$$model $$switch: $$found ($$took s)"; \
	  else \
	    if [ -n "$$found" ] || [ $$status -ne 0 ] || ! grep -q "No error found" $$name.log; then \
	      echo "$$model $$switch: expected to pass, see $$name.log"; exit 1; fi; \
	    echo "$$model $$switch: passes ($$(grep -h 'states, ' $$name.log | sed 's/^[[:space:]]*//'))"; \
	  fi; \
	done
