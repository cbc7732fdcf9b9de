# PROTOCOL MODELS
MODEL_BUILD := $(BUILD)/model
MODEL_CC    := cc -std=c11 -O2 -mcx16

# The message model checks deadlock as a state with no move. The pipeline model
# moves on every clock, so it checks instead that the traffic can always finish.
RUMUR_ftl_messages      := --deadlock-detection stuck
RUMUR_ftl_pipeline_seq  := --deadlock-detection off
RUMUR_ftl_pipeline_conv := --deadlock-detection off

# The pipeline model is built once for each direction of the conversion, and
# the two run side by side. Most of their time is the liveness check, which
# runs on one thread, so the smaller model to conventional gets one thread and
# the other the rest.
THREADS_ftl_messages      := $(THREADS)
THREADS_ftl_pipeline_seq  := $(shell echo $$(( $(THREADS) > 1 ? $(THREADS) - 1 : 1 )))
THREADS_ftl_pipeline_conv := 1
DIRECTION_seq  := true
DIRECTION_conv := false

MESSAGE_CASES   := FIX_R2 FIX_R5 FIX_S1 DRAIN_RULE=0 DRAIN_RULE=1 FIX_S3 FIX_S5 FIX_M1 FIX_M2 FIX_M3 STRAY_CHECK FIX_L6
PIPELINE_CASES  := FIX_R1 FIX_R2 FIX_R3 FIX_R4 FIX_R5 FIX_S1 DRAIN_RULE=0 DRAIN_RULE=3 FIX_S4 FIX_S5 FIX_S6 \
	FIX_M1 FIX_M2
CONVERSION_CASES := FIX_S3 FIX_R7 FIX_F9

# Switches that the pipeline as built does not need. Each must still pass in
# both directions.
PIPELINE_PASSES := FIX_M3 DRAIN_RULE=2

MODEL_RUNS := ftl_messages ftl_pipeline_seq ftl_pipeline_conv

.PHONY: model model-cases
.SECONDARY: $(addprefix $(MODEL_BUILD)/,$(addsuffix .m,$(MODEL_RUNS)) $(addsuffix .c,$(MODEL_RUNS)))

$(MODEL_BUILD)/ftl_messages.m: model/ftl_messages.m
	@mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/ftl_pipeline_%.m: model/ftl_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  TO_SEQUENTIAL: [a-z]*;/  TO_SEQUENTIAL: $(DIRECTION_$*);/' $< > $@.tmp
	grep -q '^  TO_SEQUENTIAL: $(DIRECTION_$*);' $@.tmp
	mv $@.tmp $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m model/model.mk
	rumur $(RUMUR_$*) --threads $(THREADS_$*) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# Every model must pass with every fix in.
model: $(addprefix $(MODEL_BUILD)/,$(MODEL_RUNS))
	@cd $(MODEL_BUILD) && begin=$$(date +%s); \
	run() { start=$$(date +%s); ./$$1 > $$1.log 2>&1; echo "$$? $$(( $$(date +%s) - start ))" > $$1.result; }; \
	run ftl_messages; run ftl_pipeline_seq & run ftl_pipeline_conv & wait; \
	failed=0; \
	for name in $(MODEL_RUNS); do \
	  read status took < $$name.result; \
	  echo "$$name"; grep -h "states, " $$name.log; echo "$$name took $$took s"; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $$name.log; then \
	    grep -h -A2 "error trace for\|violated" $$name.log | head -4; \
	    echo "$$name failed, see $(MODEL_BUILD)/$$name.log"; failed=1; \
	  fi; \
	done; \
	echo "models took $$(( $$(date +%s) - begin )) s"; exit $$failed

# Each fix switched off in turn must give a counterexample, and each switch
# in the pass list must give none. A switch is either NAME, which is set
# false, or NAME=VALUE. Counterexamples run on one thread so that every run
# prints the same shortest trace.
MODEL_CASES := $(addprefix ftl_messages:,$(addsuffix :fails,$(MESSAGE_CASES))) \
	$(addprefix ftl_pipeline_seq:,$(addsuffix :fails,$(PIPELINE_CASES))) \
	$(addprefix ftl_pipeline_conv:,$(addsuffix :fails,$(CONVERSION_CASES))) \
	$(addprefix ftl_pipeline_seq:,$(addsuffix :passes,$(PIPELINE_PASSES))) \
	$(addprefix ftl_pipeline_conv:,$(addsuffix :passes,$(PIPELINE_PASSES)))

model-cases: $(addprefix $(MODEL_BUILD)/,$(addsuffix .m,$(MODEL_RUNS)))
	@mkdir -p $(MODEL_BUILD)/cases
	@for triple in $(MODEL_CASES); do \
	  model=$${triple%%:*}; expect=$${triple##*:}; switch=$${triple#*:}; switch=$${switch%:*}; \
	  name=$(MODEL_BUILD)/cases/$$model.$$(echo $$switch | tr -d =); \
	  case $$switch in \
	    *=*) sed "s/^  $${switch%%=*}: [0-9]*;/  $${switch%%=*}: $${switch#*=};/" $(MODEL_BUILD)/$$model.m > $$name.m ;; \
	    *) sed "s/^  $$switch: true;/  $$switch: false;/" $(MODEL_BUILD)/$$model.m > $$name.m ;; \
	  esac; \
	  if cmp -s $(MODEL_BUILD)/$$model.m $$name.m; then echo "$$model $$switch: switch not found"; exit 1; fi; \
	  case $$model in \
	    ftl_messages) flags='$(RUMUR_ftl_messages)' ;; \
	    *) flags='$(RUMUR_ftl_pipeline_seq)' ;; \
	  esac; \
	  threads=1; \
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
	    echo "$$model $$switch: passes ($$(grep -h 'states, ' $$name.log | sed 's/^[[:space:]]*//'), $$took s)"; \
	  fi; \
	done
