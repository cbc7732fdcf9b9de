VIEWS := $(BUILD)/views
VIEWS_REVISIONS := 800 832 832_f1 832_f1_spares 832_f2 832_lp 832_lp_f3 938
VIEW_TARGETS := $(addprefix views-,$(VIEWS_REVISIONS))
PIN_ORDER_TARGETS := $(addprefix pin-order-,$(VIEWS_REVISIONS))

.PHONY: views check-pin-order check-pin-order-fault $(VIEW_TARGETS) $(PIN_ORDER_TARGETS)

# HAND-OFF VIEWS OF THE EIGHT REVISIONS
# The views are written from each revision's routed database as it stands, and nothing is built
# before them. The 800 MHz revision is the flow's own layout, the 832 MHz revision the last ECO
# round's, the revision with the response ID check the functional ECO's, the next two the spare
# layout's and the metal fix's, the low-power stepping its spare stage's, the stepping's flush fix its
# metal ECO's, and the speed grade its last repair's. The 832 MHz and 937.5 MHz functional constraints
# set core_period before they read constraints/func.sdc.
VIEWS_INPUT_800    := $(BUILD)/$(TOP)
VIEWS_DATABASE_800 := 11_final.odb
VIEWS_PERIOD_800   := 1250

VIEWS_INPUT_832    := $(BUILD)/$(TOP)_832
VIEWS_DATABASE_832 := final.odb
VIEWS_PERIOD_832   := 1201.9

VIEWS_INPUT_832_f1    := $(BUILD)/$(TOP)_832_f1
VIEWS_DATABASE_832_f1 := final.odb
VIEWS_PERIOD_832_f1   := 1201.9

VIEWS_INPUT_832_f1_spares    := $(BUILD)/$(TOP)_832_f1_spares
VIEWS_DATABASE_832_f1_spares := final.odb
VIEWS_PERIOD_832_f1_spares   := 1201.9

VIEWS_INPUT_832_f2    := $(BUILD)/$(TOP)_832_f2
VIEWS_DATABASE_832_f2 := final.odb
VIEWS_PERIOD_832_f2   := 1201.9

VIEWS_INPUT_832_lp    := $(BUILD)/$(TOP)_832_lp
VIEWS_DATABASE_832_lp := final.odb
VIEWS_PERIOD_832_lp   := 1201.9

VIEWS_INPUT_832_lp_f3    := $(BUILD)/$(TOP)_832_lp_f3
VIEWS_DATABASE_832_lp_f3 := final.odb
VIEWS_PERIOD_832_lp_f3   := 1201.9

VIEWS_INPUT_938    := $(BUILD)/$(TOP)_938
VIEWS_DATABASE_938 := final.odb
VIEWS_PERIOD_938   := 1066.6

views-% pin-order-%: RESULTS = $(VIEWS)/$*
views-% pin-order-%: DATABASE = $(abspath $(VIEWS_INPUT_$*)/$(VIEWS_DATABASE_$*))
views-% pin-order-%: PERIOD = $(VIEWS_PERIOD_$*)

# The extraction repeats exactly only on one thread.
VIEWS_THREADS := 1

# $(call openroad_script,SCRIPT,LOG) with its words in the environment before it.
openroad_script = openroad -exit -no_splash -threads $(THREADS) $(1) > $(RESULTS)/logs/$(2).log 2>&1 || \
	{ tail -20 $(RESULTS)/logs/$(2).log; exit 1; }

# The revision's database and period are part of every stage key after the abstract.
VIEW_SETTINGS = flow/settings.tcl $(RESULTS)/revision.txt

views: $(VIEW_TARGETS)

# ABSTRACT, NETLIST AND DEF
define abstract
	@mkdir -p $(RESULTS)/reports
	@test -f $(DATABASE) || { echo "$(DATABASE) is missing"; exit 1; }
	@echo "database $(DATABASE) core_period $(PERIOD)" > $(RESULTS)/revision.txt
	$(call stage,$(TOP).lef,,flow/views_abstract.tcl flow/settings.tcl $(DATABASE),\
	  DATABASE=$(DATABASE) $(call layout,views_abstract,flow/views_abstract.tcl))
endef

# PIN ORDER
# The order is traced again from each revision's DEF and must equal the committed one.
PIN_ORDER := doc/pin_order.txt
pin_order_check = cmp -s $(PIN_ORDER) $(1) || \
	{ diff $(PIN_ORDER) $(1) | head -10; echo "FAIL $(1) differs from $(PIN_ORDER)"; exit 1; }

$(PIN_ORDER_TARGETS): pin-order-%:
	$(abstract)
	$(call stage,pin_order.txt,$(TOP).lef,flow/pin_order.tcl,\
	  DEF=$(RESULTS)/$(TOP).def ORDER=$(RESULTS)/pin_order.txt $(call openroad_script,flow/pin_order.tcl,pin_order))
	@$(call pin_order_check,$(RESULTS)/pin_order.txt)
	@echo "$(RESULTS)/pin_order.txt equals $(PIN_ORDER)"

check-pin-order: $(PIN_ORDER_TARGETS)

# Two neighbouring ports change places in a copy of the traced order.
check-pin-order-fault: pin-order-$(firstword $(VIEWS_REVISIONS))
	@awk 'NR == 3 { held = $$0; next } NR == 4 { print; print held; next } { print }' \
	  $(VIEWS)/$(firstword $(VIEWS_REVISIONS))/pin_order.txt > $(VIEWS)/pin_order_swapped.txt
	@if ( $(call pin_order_check,$(VIEWS)/pin_order_swapped.txt) ) > $(VIEWS)/pin_order_fault.log 2>&1; then \
	  echo "check-pin-order passed a swapped pin order"; exit 1; fi
	@grep -q "FAIL .* differs from" $(VIEWS)/pin_order_fault.log
	@echo "check-pin-order fails on a swapped pin order"

# VIEWS OF ONE REVISION
# Each corner has a session of its own, and the typical corner gives only parasitics. The SDC of each mode is written by OpenROAD, whose timer refers the port budgets to the register
# nearest the mean clock arrival, as sign-off does. The router's session would count the SRAM clock
# pins among the tree's sinks and could pick one of them.
$(VIEW_TARGETS): views-%: pin-order-%
	$(abstract)
	$(call stage,$(TOP).gds,,$(dir $(DATABASE))final.gds,cp $(dir $(DATABASE))final.gds $(RESULTS)/$(TOP).gds)
	$(call stage,$(TOP)_ss.lib,,flow/views.tcl constraints/func.sdc constraints/common.sdc $(VIEW_SETTINGS) $(DATABASE),\
	  CORNER=SS REVISION=$* CORE_PERIOD=$(PERIOD) DATABASE=$(DATABASE) $(call layout,views_ss,flow/views.tcl,$(VIEWS_THREADS)))
	$(call stage,$(TOP)_tt.spef,,flow/views.tcl $(VIEW_SETTINGS) $(DATABASE),\
	  CORNER=TT DATABASE=$(DATABASE) $(call layout,views_tt,flow/views.tcl,$(VIEWS_THREADS)))
	$(call stage,$(TOP)_ff.lib,,flow/views.tcl constraints/func.sdc constraints/common.sdc $(VIEW_SETTINGS) $(DATABASE),\
	  CORNER=FF REVISION=$* CORE_PERIOD=$(PERIOD) DATABASE=$(DATABASE) $(call layout,views_ff,flow/views.tcl,$(VIEWS_THREADS)))
	$(call stage,$(TOP)_func.sdc,$(TOP)_ss.lib,flow/views_sdc.tcl constraints/func.sdc constraints/common.sdc,\
	  MODE=func CORE_PERIOD=$(PERIOD) DEF=$(RESULTS)/$(TOP).def SPEF=$(RESULTS)/$(TOP)_ss.spef \
	  SDC=$(RESULTS)/$(TOP)_func.sdc $(call openroad_script,flow/views_sdc.tcl,views_func_sdc))
	$(call stage,$(TOP)_shift.sdc,$(TOP)_ss.lib,flow/views_sdc.tcl constraints/shift.sdc constraints/common.sdc,\
	  MODE=shift CORE_PERIOD=$(PERIOD) DEF=$(RESULTS)/$(TOP).def SPEF=$(RESULTS)/$(TOP)_ss.spef \
	  SDC=$(RESULTS)/$(TOP)_shift.sdc $(call openroad_script,flow/views_sdc.tcl,views_shift_sdc))
	$(call stage,reports/scan_chains.svh,$(TOP).lef,scripts/scan_chains.tcl,\
	  DEF=$(RESULTS)/$(TOP).def CHAINS=$(RESULTS)/reports/scan_chains.svh \
	  $(call openroad_script,scripts/scan_chains.tcl,scan_chains))
	@REVISION=$* CORE_PERIOD=$(PERIOD) DATABASE=$(DATABASE) RESULTS=$(RESULTS) tclsh flow/views_note.tcl
	@echo "$(RESULTS)/README.txt"
