.PHONY: f1 f1-checks-fault f1-long-runs f1-sources f1-synth f1-start f1-patch f1-function1 f1-function2 f1-final f1-gds f1-checks

# FUNCTIONAL ECO: AXI RESPONSE ID CHECK
# The revision euonymus_ftl_832_f1 is the routed 832 MHz layout with the logic of the patched RTL. The
# RTL and bench patches of eco/ are applied to copies of rtl/ and tb/ in its results folder, so that
# both release 1.0 revisions keep their own sources.
F1_RESULTS  := $(BUILD)/$(TOP)_832_f1
F1_SOURCES  := $(F1_RESULTS)/src
F1_RTL      := $(addprefix $(F1_SOURCES)/,$(RTL_FILES))
F1_PATCHES  := eco/f1_rtl.patch eco/f1_bench.patch
F1_REGISTER := u_csr.error_stray$$_SDFF_PP0_

f1-sources f1-synth f1-start f1-patch f1-function1 f1-function2 f1-final f1-gds: private RESULTS := $(F1_RESULTS)

# SOURCES
f1-sources:
	$(call stage,src/rtl/euonymus_ftl.sv,,$(F1_PATCHES) $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/models/*.v)),\
	  rm -rf $(F1_SOURCES) && mkdir -p $(F1_SOURCES) && cp -r rtl tb $(F1_SOURCES)/ && \
	  patch -s -p1 -d $(F1_SOURCES) < eco/f1_rtl.patch && patch -s -p1 -d $(F1_SOURCES) < eco/f1_bench.patch)

# SYNTHESIS OF THE PATCHED RTL
# The release script, unchanged, so that every cone that the patch leaves alone comes out as before.
f1-synth: f1-sources
	$(call stage,1_synth.v,,eco/f1_rtl.patch $(RTL_FILES) tools/synth.tcl constraints/func.sdc constraints/common.sdc,\
	  $(call synthesize,$(RESULTS),$(F1_RTL)))

# START
# The 832 MHz revision's final database and parasitics.
f1-start: eco-final
	$(call stage,0_start.odb,,$(ECO_RESULTS)/keys/final.odb,\
	  cp $(ECO_RESULTS)/final.odb $(RESULTS)/0_start.odb && cp $(ECO_RESULTS)/final.spef $(RESULTS)/0_start.spef)

# PATCH
# The endpoints whose function changed and the new logic that they need, found by comparing the
# layout's netlist with the new synthesis. The new logic is mapped again for depth, with the AXI
# response ports arriving 0.56 ns after the registers' outputs (650 ps of budget against about 90 ps
# of clock-to-output).
F1_LIBS := $(foreach flavour,LVT SLVT,$(LIBERTY)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
	$(LIBERTY)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz $(LIBERTY)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
	$(LIBERTY)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz $(LIBERTY)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz)

f1-patch: f1-synth f1-start
	$(call stage,function1_patch.tcl,1_synth.v,scripts/eco_patch.py $(ECO_RESULTS)/keys/final.odb,\
	  python3 scripts/eco_patch.py --layout $(ECO_RESULTS)/final.v --synth $(RESULTS)/1_synth.v \
	    $(addprefix --lib ,$(F1_LIBS)) --hold scan_en --ignore 'scan_out\[\d+\]' --late 0.56 --abc yosys-abc \
	    --work $(RESULTS)/remap --out $(RESULTS)/function1_patch.tcl > $(RESULTS)/reports/patch.txt 2>&1 || \
	  { cat $(RESULTS)/reports/patch.txt; exit 1; })
	@cat $(RESULTS)/reports/patch.txt

# PATCH IN THE LAYOUT AND REPAIR
f1-function1: f1-patch
	$(call stage,1_function1.odb,function1_patch.tcl,eco/function1.tcl constraints/func_832.sdc $(ROUTE_SETTINGS),\
	  $(call layout,function1,eco/function1.tcl,$(ROUTE_THREADS)))
	@cat $(RESULTS)/reports/function1_figures.txt

f1-function2: f1-function1
	$(call stage,2_function2.odb,1_function1.odb,eco/function2.tcl constraints/func_832.sdc $(ROUTE_SETTINGS),\
	  $(call layout,function2,eco/function2.tcl,$(ROUTE_THREADS)))
	@cat $(RESULTS)/reports/function2_figures.txt
	$(call stage,reports/function_changes.txt,2_function2.odb,scripts/eco_changes.tcl,\
	  tclsh scripts/eco_changes.tcl $(ECO_RESULTS)/final.def $(RESULTS)/function2.def $(ECO_LIMIT_PCT) '$(F1_REGISTER)' \
	    > $(RESULTS)/reports/function_changes.txt || { cat $(RESULTS)/reports/function_changes.txt; exit 1; })
	@cat $(RESULTS)/reports/function_changes.txt

# FINAL VIEWS
f1-final: f1-function2
	$(call stage,final.odb,2_function2.odb,eco/f1.mk,\
	  cp $(RESULTS)/2_function2.odb $(RESULTS)/final.odb && cp $(RESULTS)/function2.def $(RESULTS)/final.def && \
	  cp $(RESULTS)/function2.v $(RESULTS)/final.v && cp $(RESULTS)/function2.spef $(RESULTS)/final.spef)

$(F1_RESULTS)/final.def: f1-final ;

f1-gds: f1-final
	$(call stage,final.gds,final.odb,flow/gds.py,\
	  klayout -zz -r flow/gds.py -rd lyt=$(PLATFORM)/KLayout/asap7.lyt -rd "lefs=$(GDS_LEFS)" \
	    -rd def_file=$(RESULTS)/final.def -rd "cell_gds=$(CELL_GDS)" -rd macro_prefix=fakeram \
	    -rd gds_file=$(RESULTS)/final.gds > $(RESULTS)/logs/gds.log 2>&1 || { tail -20 $(RESULTS)/logs/gds.log; exit 1; })

f1: f1-gds f1-equivalence

# OWN CHECKS OF THE REVISION
# The floorplan and outline are the 800 MHz layout's, and the cell area may grow by one point of the free
# area over the 832 MHz layout's. Scan shift runs through the chain that took the new register, the
# four-state reset runs on the patched RTL, and the SLVT share may rise to 35%.
f1-checks: $(F1_RESULTS)/final.def f1-sources
	START_USED=$$(DEF=$(ECO_RESULTS)/final.def openroad -exit -no_splash scripts/check_floorplan.tcl | \
	  sed -n 's/^utilization of the free area: \([0-9.]*\)%.*/\1/p') && test -n "$$START_USED" && \
	  START_USED=$$START_USED DEF=$(F1_RESULTS)/final.def openroad -exit -no_splash scripts/check_floorplan.tcl
	$(MAKE) check-scan check-vt RESULTS=$(F1_RESULTS) CHECK_LAYOUT=final SLVT_LIMIT_PCT=35
	$(MAKE) check-reset RTL_FILES="$(F1_RTL)"

# The two long runs of the bench, on the patched RTL and bench.
f1-long-runs: f1-sources
	$(MAKE) long-runs RTL_FILES="$(F1_RTL)" LONG_BENCH="$(addprefix $(F1_SOURCES)/,$(LONG_BENCH))" \
	  LONG_LOGS=$(BUILD)/long_runs_f1

# The utilization bound of a routed ECO layout, against a start said to be two points smaller.
f1-checks-fault: $(F1_RESULTS)/final.def
	@mkdir -p $(CHECKS)
	@if START_USED=63.0 DEF=$(F1_RESULTS)/final.def openroad -exit -no_splash scripts/check_floorplan.tcl \
	    > $(CHECKS)/floorplan_start_fault.log 2>&1; then \
	  echo "check_floorplan.tcl passed a routed layout three points over its start"; exit 1; fi
	@grep -q "FAIL utilization .* above the start" $(CHECKS)/floorplan_start_fault.log
	@echo "check_floorplan.tcl fails on a routed layout three points over its start"
