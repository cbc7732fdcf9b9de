# Euonymus-FTL build. Every result is rebuilt from committed files into build/.

TOP        := euonymus_ftl
BUILD      := build
SIGNOFF    := signoff/$(TOP).toml
THREADS    ?= 4

export TOP BUILD THREADS

.PHONY: all ci function early checks signoff model clean

all: place

include tools/tools.mk
include tools/checks.mk
include tools/long_runs.mk
include flow/flow.mk
include scripts/checks.mk
include model/model.mk
include eco/eco.mk
include tools/eco_equivalence.mk
include flow/views.mk

# FUNCTION CHECKS ON THE SOURCES
function:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function -j $(THREADS)

# CONSTRAINTS AND TAPS ON THE PLACED LAYOUT
early: $(BUILD)/$(TOP)/placed.def
	signoff run $(SIGNOFF) --early $(BUILD)/$(TOP)/placed.def --out $(BUILD)/signoff/early -j $(THREADS)

# OWN CHECKS: FLOORPLAN AND SCAN TARGETS, SCAN SHIFT, RESET, VT SHARE
checks: $(BUILD)/$(TOP)/placed.def
	$(MAKE) check-floorplan check-scan check-reset check-vt

ci: function place equivalence early checks

# FULL SIGN-OFF AND OWN CHECKS OF BOTH REVISIONS
# Both revisions are built to GDS first, and the two sign-off runs then share the machine. A release
# run passes SIGNOFF_FLAGS="--release" and records the figures with --record.
SIGNOFF_FLAGS ?=

signoff: gds eco
	@mkdir -p $(BUILD)/signoff
	status=0; \
	signoff run $(SIGNOFF) -j 8 $(SIGNOFF_FLAGS) > $(BUILD)/signoff/run_800.log 2>&1 & first=$$!; \
	signoff run signoff/$(TOP)_832.toml -j 8 $(SIGNOFF_FLAGS) > $(BUILD)/signoff/run_832.log 2>&1 & second=$$!; \
	wait $$first || status=1; \
	wait $$second || status=1; \
	cat $(BUILD)/signoff/run_800.log $(BUILD)/signoff/run_832.log; \
	$(MAKE) check-floorplan check-scan check-reset check-vt CHECK_LAYOUT=final || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) long-runs || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/$(TOP) $(BUILD)/$(TOP)_832 $(BUILD)/views $(BUILD)/signoff $(BUILD)/model
