# Euonymus-FTL build. Every result is rebuilt from committed files into build/.

TOP        := euonymus_ftl
BUILD      := build
SIGNOFF    := signoff/$(TOP).toml
THREADS    ?= 4

export TOP BUILD THREADS

.PHONY: all ci function function-f1 function-f2 function-lp function-f3 function-g938 early checks signoff model clean

all: place

include tools/tools.mk
include tools/checks.mk
include tools/long_runs.mk
include flow/flow.mk
include scripts/checks.mk
include model/model.mk
include eco/eco.mk
include eco/f1.mk
include eco/spares.mk
include eco/f2.mk
include flow/lp.mk
include eco/f3.mk
include flow/g938.mk
include tools/eco_equivalence.mk
include tools/flush_proof.mk
include flow/views.mk

# FUNCTION CHECKS ON THE SOURCES
function:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function -j $(THREADS)

# FUNCTION CHECKS ON THE PATCHED SOURCES
# The revision with the response ID check: its patched RTL and bench, with coverage and mutants left to
# make signoff.
function-f1: f1-sources
	signoff run signoff/$(TOP)_832_f1.toml --only lock,design,bench --out $(BUILD)/signoff/function_f1 -j $(THREADS)

# The metal-ECO revision's patched RTL and bench, in the same way.
function-f2: f2-sources
	signoff run signoff/$(TOP)_832_f2.toml --only lock,design,bench --out $(BUILD)/signoff/function_f2 -j $(THREADS)

# The low-power stepping's RTL, with the power patch on top of the metal fix's, and the same bench.
function-lp: lp-sources
	signoff run signoff/$(TOP)_832_lp.toml --only lock,design,bench --out $(BUILD)/signoff/function_lp -j $(THREADS)

# The flush fix's RTL, with the stepping's patches and its own on top, under the same bench, and under the
# directed bench of the flush write-back order in its own configuration.
function-f3: f3-sources
	signoff run signoff/$(TOP)_832_lp_f3.toml --only lock,design,bench --out $(BUILD)/signoff/function_f3 -j $(THREADS)
	signoff run signoff/$(TOP)_832_lp_f3_flush.toml --only lock,design,bench --out $(BUILD)/signoff/function_f3_flush \
	  -j $(THREADS)

# The speed grade's RTL, with the flush fix's patches and its own on top, under the same bench.
function-g938: g938-sources
	signoff run signoff/$(TOP)_938.toml --only lock,design,bench --out $(BUILD)/signoff/function_g938 -j $(THREADS)

# CONSTRAINTS AND TAPS ON THE PLACED LAYOUT
early: $(BUILD)/$(TOP)/placed.def
	signoff run $(SIGNOFF) --early $(BUILD)/$(TOP)/placed.def --out $(BUILD)/signoff/early -j $(THREADS)

# OWN CHECKS: FLOORPLAN AND SCAN TARGETS, SCAN SHIFT, RESET, VT SHARE
checks: $(BUILD)/$(TOP)/placed.def
	$(MAKE) check-floorplan check-scan check-reset check-vt

ci: function function-f1 function-f2 function-lp function-f3 function-g938 flush-enable-runs lp-function-proof place equivalence early checks

# FULL SIGN-OFF AND OWN CHECKS OF ALL EIGHT REVISIONS
# Every revision is built to GDS first, and the sign-off runs then share the machine, three at a time.
# The flush fix's directed bench has a configuration of its own, on which only the function checks run,
# its RTL, synthesis and final netlist. A release run passes SIGNOFF_FLAGS="--release" and records the
# figures with --record.
SIGNOFF_FLAGS ?=
REVISIONS     := $(TOP) $(TOP)_832 $(TOP)_832_f1 $(TOP)_832_f1_spares $(TOP)_832_f2 $(TOP)_832_lp $(TOP)_832_lp_f3 \
	$(TOP)_938

signoff: gds eco f1 spares f2 lp lp-equivalence f3 g938
	@mkdir -p $(BUILD)/signoff
	status=0; \
	printf '%s\n' $(REVISIONS) | xargs -P 3 -I REVISION sh -c \
	  'signoff run signoff/REVISION.toml -j 5 $(SIGNOFF_FLAGS) > $(BUILD)/signoff/run_REVISION.log 2>&1' || status=1; \
	for revision in $(REVISIONS); do cat $(BUILD)/signoff/run_$$revision.log; done; \
	signoff run signoff/$(TOP)_832_lp_f3_flush.toml --only lock,design,bench,gatesim --out $(BUILD)/signoff/flush_f3 \
	  -j 5 > $(BUILD)/signoff/run_flush_f3.log 2>&1; \
	cat $(BUILD)/signoff/run_flush_f3.log; \
	for check in design bench gatesim; do grep -q "^PASS  $$check " $(BUILD)/signoff/run_flush_f3.log || status=1; done; \
	grep -q "^SIGNOFF .*failed" $(BUILD)/signoff/run_flush_f3.log && status=1; \
	$(MAKE) check-floorplan check-scan check-vt CHECK_LAYOUT=final || status=1; \
	$(MAKE) check-reset || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) f1-checks || status=1; \
	$(MAKE) spares-checks || status=1; \
	$(MAKE) f2-checks || status=1; \
	$(MAKE) lp-checks || status=1; \
	$(MAKE) f3-checks || status=1; \
	$(MAKE) g938-checks || status=1; \
	$(MAKE) long-runs || status=1; \
	$(MAKE) f1-long-runs || status=1; \
	$(MAKE) f2-long-runs || status=1; \
	$(MAKE) lp-long-runs || status=1; \
	$(MAKE) f3-long-runs || status=1; \
	$(MAKE) g938-long-runs || status=1; \
	$(MAKE) flush-enable-runs || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/$(TOP) $(BUILD)/$(TOP)_832 $(BUILD)/$(TOP)_832_f1 $(BUILD)/$(TOP)_832_f1_spares $(BUILD)/$(TOP)_832_f2 $(BUILD)/$(TOP)_832_lp $(BUILD)/$(TOP)_832_lp_f3 \
	  $(BUILD)/$(TOP)_938 $(BUILD)/views $(BUILD)/signoff $(BUILD)/model
