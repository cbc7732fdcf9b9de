.PHONY: g938 g938-sources g938-synth g938-place g938-cts g938-global_route g938-detail_route g938-final g938-route \
	g938-spares-start g938-spares g938-eco g938-gds g938-checks g938-long-runs g938-picture g938-paths g938-clock-figures g938-trial \
	g938-trial-sources g938-trial-synth g938-trial-place g938-trial-paths g938-trial-cts g938-trial-route

# SPEED GRADE AT 937.5 MHZ
# The revision euonymus_ftl_938 is a full-layer stepping with the function of the flush fix and the
# grade's own patches of eco/, built from synthesis to GDS at 1066.6 ps by the released stages with
# the grade's settings (flow/g938/). It keeps the released ports, pins, pin order and outline.
G938_RESULTS := $(BUILD)/$(TOP)_938
G938_FLOW    := $(G938_RESULTS)/flow
G938_SOURCES := $(G938_RESULTS)/src
G938_RTL     := $(addprefix $(G938_SOURCES)/,$(RTL_FILES))
G938_PATCHES := $(F3_PATCHES) eco/g938_rtl.patch eco/g938_bench.patch
G938_SETTINGS := flow/g938/stage.tcl flow/g938/settings.tcl flow/g938/flow.sdc constraints/func_938.sdc

# SOURCES AND SYNTHESIS
g938-sources: private RESULTS := $(G938_RESULTS)
g938-synth: private RESULTS := $(G938_FLOW)
g938-sources:
	$(call g938_sources,$(G938_PATCHES),$(G938_SOURCES))
g938-synth: g938-sources
	$(call g938_synth,$(G938_PATCHES),$(G938_RTL))
	@$(call synth_summary,$(RESULTS))

# CLOCK TREE AND ROUTING
# The stepping's clock tree stage and the released routing stages, with hold repaired only where it
# misses, and the stepping's final stage.
g938-cts g938-global_route g938-detail_route g938-final: private RESULTS := $(G938_FLOW)
g938_stage = STAGE=$(2) $(call layout,$(1),flow/g938/stage.tcl,$(ROUTE_THREADS))

g938-cts: g938-place
	$(call stage,8_cts.odb,7_detail_place.odb,flow/g938/cts.tcl $(G938_SETTINGS) $(ROUTE_SETTINGS),$(call g938_stage,cts,flow/g938/cts.tcl))
	@cat $(RESULTS)/reports/cts_figures.txt
g938-global_route: g938-cts
	$(call stage,9_global_route.odb,8_cts.odb,flow/g938/global_route.tcl $(G938_SETTINGS) $(ROUTE_SETTINGS),\
	  $(call g938_stage,global_route,flow/g938/global_route.tcl))
	@cat $(RESULTS)/reports/global_route_figures.txt
g938-detail_route: g938-global_route
	$(call stage,10_detail_route.odb,9_global_route.odb,flow/detail_route.tcl $(G938_SETTINGS) $(ROUTE_SETTINGS),\
	  $(call g938_stage,detail_route,flow/detail_route.tcl))
	@cat $(RESULTS)/reports/detail_route_figures.txt
g938-final: g938-detail_route
	$(call stage,11_final.odb,10_detail_route.odb,flow/lp/final.tcl $(G938_SETTINGS) $(ROUTE_SETTINGS),\
	  $(call g938_stage,final,flow/lp/final.tcl))
	@cat $(RESULTS)/reports/final_figures.txt

g938-route: g938-final

# The grade's paths at SS on extracted wires, sorted into the trial's classes.
g938-paths: private RESULTS := $(G938_FLOW)
g938-paths: g938-final
	$(call stage,reports/path_classes_11_final.txt,11_final.odb,scripts/path_classes.tcl $(G938_SETTINGS) $(LAYOUT_SETTINGS),\
	  INPUT=11_final.odb STAGE=scripts/path_classes.tcl $(call layout,path_classes_final,flow/g938/stage.tcl))
	@cat $(RESULTS)/reports/path_classes_11_final.txt

# SPARES AND THE LAST REPAIR
# The spare stage of the released spare layout, unchanged, then the last repair on the routed
# database, which keeps the spares, the clock tree and the logic.
g938-spares-start g938-spares g938-eco g938-gds: private RESULTS := $(G938_RESULTS)

g938-spares-start: g938-final
	$(call stage,0_start.odb,,$(G938_FLOW)/keys/11_final.odb,\
	  cp $(G938_FLOW)/11_final.odb $(RESULTS)/0_start.odb && cp $(G938_FLOW)/final.spef $(RESULTS)/0_start.spef)
g938-spares: g938-spares-start
	$(call stage,1_spares.odb,0_start.odb,eco/spares.tcl $(G938_SETTINGS) $(ROUTE_SETTINGS),\
	  $(call g938_stage,spares,eco/spares.tcl))
	@cat $(RESULTS)/reports/spares_figures.txt
	$(call stage,reports/spares_changes.txt,1_spares.odb,scripts/eco_changes.tcl,\
	  tclsh scripts/eco_changes.tcl $(G938_FLOW)/final.def $(RESULTS)/spares.def $(SPARE_LIMIT_PCT) 'spare_*_flop' \
	    > $(RESULTS)/reports/spares_changes.txt || { cat $(RESULTS)/reports/spares_changes.txt; exit 1; })
	@cat $(RESULTS)/reports/spares_changes.txt
g938-eco: g938-spares
	$(call stage,2_eco.odb,1_spares.odb,flow/g938/eco.tcl $(G938_SETTINGS) $(ROUTE_SETTINGS),\
	  $(call g938_stage,eco,flow/g938/eco.tcl))
	@cat $(RESULTS)/reports/eco_figures.txt
	$(call stage,reports/eco_changes.txt,2_eco.odb,scripts/eco_changes.tcl,\
	  tclsh scripts/eco_changes.tcl $(RESULTS)/spares.def $(RESULTS)/eco.def 100 \
	    > $(RESULTS)/reports/eco_changes.txt || { cat $(RESULTS)/reports/eco_changes.txt; exit 1; })
	@cat $(RESULTS)/reports/eco_changes.txt
	$(call stage,final.odb,2_eco.odb,flow/g938.mk,\
	  cp $(RESULTS)/2_eco.odb $(RESULTS)/final.odb && cp $(RESULTS)/eco.def $(RESULTS)/final.def && \
	  cp $(RESULTS)/eco.v $(RESULTS)/final.v && cp $(RESULTS)/eco.spef $(RESULTS)/final.spef)

$(G938_RESULTS)/final.def: g938-eco ;

g938-gds: g938-eco
	$(call stage,final.gds,final.odb,flow/gds.py,\
	  klayout -zz -r flow/gds.py -rd lyt=$(PLATFORM)/KLayout/asap7.lyt -rd "lefs=$(GDS_LEFS)" \
	    -rd def_file=$(RESULTS)/final.def -rd "cell_gds=$(CELL_GDS)" -rd macro_prefix=fakeram \
	    -rd gds_file=$(RESULTS)/final.gds > $(RESULTS)/logs/gds.log 2>&1 || { tail -20 $(RESULTS)/logs/gds.log; exit 1; })

g938: g938-gds g938-equivalence

# TRIAL
# The flush fix's RTL, synthesized at the grade's clock and placed on the stepping's floorplan with
# the stepping's settings, before any change for the grade.
G938_TRIAL          := $(G938_RESULTS)/trial
G938_TRIAL_SOURCES  := $(G938_TRIAL)/src
G938_TRIAL_RTL      := $(addprefix $(G938_TRIAL_SOURCES)/,$(RTL_FILES))
G938_TRIAL_SETTINGS := flow/g938/trial.tcl flow/lp/settings.tcl flow/g938/flow.sdc constraints/func_938.sdc

# $(call g938_sources,PATCHES,FOLDER)
g938_sources = $(call stage,src/rtl/euonymus_ftl.sv,,$(1) $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/models/*.v)),\
	rm -rf $(2) && mkdir -p $(2) && cp -r rtl tb $(2)/ && \
	for patch in $(1); do patch -s -p1 -d $(2) < $$patch || exit 1; done)

# $(call g938_synth,PATCHES,RTL)
g938_synth = $(call stage,1_synth.v,,$(1) $(RTL_FILES) tools/synth_938.tcl constraints/func_938.sdc \
	constraints/func.sdc constraints/common.sdc,\
	$(SYNTHESIS) tools/synth_938.tcl $(abspath $(RESULTS)) $(THREADS) $(2) > $(RESULTS)/logs/synth.log 2>&1 || \
	  { tail -20 $(RESULTS)/logs/synth.log; exit 1; })

# $(call g938_placement,PREFIX,HOOK,SETTINGS) gives the released stages from the floorplan to the
# placement checks, with the stepping's pin stage.
define g938_placement
$(1)-floorplan: $(1)-synth
	$$(call stage,2_1_floorplan.odb,1_synth.v,flow/floorplan.tcl $(3) $$(LAYOUT_SETTINGS),STAGE=flow/floorplan.tcl $$(call layout,floorplan,$(2)))
$(1)-macros: $(1)-floorplan
	$$(call stage,2_2_macros.odb,2_1_floorplan.odb,flow/macros.tcl $(3) $$(LAYOUT_SETTINGS),STAGE=flow/macros.tcl $$(call layout,macros,$(2)))
$(1)-pins: $(1)-macros place
	$$(call stage,2_3_pins.odb,2_2_macros.odb,flow/lp/pins.tcl $$(RESULTS_800)/pin_order.tcl $(3) $$(LAYOUT_SETTINGS),\
	  RELEASED_PINS=$$(RESULTS_800)/pin_order.tcl STAGE=flow/lp/pins.tcl $$(call layout,pins,$(2)))
$(1)-pdn: $(1)-pins
	$$(call stage,3_pdn.odb,2_3_pins.odb,flow/pdn.tcl $(3) $$(LAYOUT_SETTINGS),STAGE=flow/pdn.tcl $$(call layout,pdn,$(2)))
$(1)-scan_swap: $(1)-pdn
	$$(call stage,4_scan_swap.odb,3_pdn.odb,flow/scan_swap.tcl $(3) $$(LAYOUT_SETTINGS),STAGE=flow/scan_swap.tcl $$(call layout,scan_swap,$(2)))
$(1)-global_place: $(1)-scan_swap
	$$(call stage,5_global_place.odb,4_scan_swap.odb,flow/global_place.tcl $(3) $$(LAYOUT_SETTINGS),\
	  STAGE=flow/global_place.tcl $$(call layout,global_place,$(2)))
$(1)-scan_stitch: $(1)-global_place
	$$(call stage,6_scan_stitch.odb,5_global_place.odb,flow/scan_stitch.tcl $(3) $$(LAYOUT_SETTINGS),\
	  STAGE=flow/scan_stitch.tcl $$(call layout,scan_stitch,$(2)))
$(1)-detail_place: $(1)-scan_stitch
	$$(call stage,7_detail_place.odb,6_scan_stitch.odb,flow/detail_place.tcl $(3) $$(LAYOUT_SETTINGS),\
	  STAGE=flow/detail_place.tcl $$(call layout,detail_place,$(2)))
$(1)-place: $(1)-detail_place
	$$(call stage,reports/checks_func_938.txt,7_detail_place.odb,flow/checks.tcl $(3) $$(LAYOUT_SETTINGS),\
	  MODE=func_938 STAGE=flow/checks.tcl $$(call layout,checks_func,$(2)))
	$$(call stage,reports/checks_shift.txt,7_detail_place.odb,flow/checks.tcl constraints/shift.sdc $(3) $$(LAYOUT_SETTINGS),\
	  MODE=shift STAGE=flow/checks.tcl $$(call layout,checks_shift,$(2)))
	@cat $$(RESULTS)/reports/place_wns.txt $$(RESULTS)/reports/place_tns.txt
$(1)-floorplan $(1)-macros $(1)-pins $(1)-pdn $(1)-scan_swap $(1)-global_place $(1)-scan_stitch $(1)-detail_place \
$(1)-place: private RESULTS := $(4)
endef

# GRADE PLACEMENT
$(eval $(call g938_placement,g938,flow/g938/stage.tcl,$(G938_SETTINGS),$(G938_FLOW)))

# TRIAL STAGES
g938-trial-sources: private RESULTS := $(G938_TRIAL)
g938-trial-synth: private RESULTS := $(G938_TRIAL)
g938-trial-sources:
	$(call g938_sources,$(F3_PATCHES),$(G938_TRIAL_SOURCES))
g938-trial-synth: g938-trial-sources
	$(call g938_synth,$(F3_PATCHES),$(G938_TRIAL_RTL))
	@$(call synth_summary,$(RESULTS))
$(eval $(call g938_placement,g938-trial,flow/g938/trial.tcl,$(G938_TRIAL_SETTINGS),$(G938_TRIAL)))

# The stepping's clock tree stage, so that the classes are also seen with the real clock.
g938-trial-cts: private RESULTS := $(G938_TRIAL)
g938-trial-cts: g938-trial-place
	$(call stage,8_cts.odb,7_detail_place.odb,flow/lp/cts.tcl $(G938_TRIAL_SETTINGS) $(ROUTE_SETTINGS),\
	  STAGE=flow/lp/cts.tcl $(call layout,cts,flow/g938/trial.tcl,$(ROUTE_THREADS)))

# The released routing stages and the stepping's final stage, so that the trial also gives the slack
# that the stepping's settings reach on extracted wires.
g938-trial-route: private RESULTS := $(G938_TRIAL)
g938-trial-route: g938-trial-cts
	$(call stage,9_global_route.odb,8_cts.odb,flow/global_route.tcl $(G938_TRIAL_SETTINGS) $(ROUTE_SETTINGS),\
	  STAGE=flow/global_route.tcl $(call layout,global_route,flow/g938/trial.tcl,$(ROUTE_THREADS)))
	$(call stage,10_detail_route.odb,9_global_route.odb,flow/detail_route.tcl $(G938_TRIAL_SETTINGS) $(ROUTE_SETTINGS),\
	  STAGE=flow/detail_route.tcl $(call layout,detail_route,flow/g938/trial.tcl,$(ROUTE_THREADS)))
	$(call stage,11_final.odb,10_detail_route.odb,flow/lp/final.tcl $(G938_TRIAL_SETTINGS) $(ROUTE_SETTINGS),\
	  STAGE=flow/lp/final.tcl $(call layout,final,flow/g938/trial.tcl,$(ROUTE_THREADS)))
	@for stage in cts global_route detail_route final; do tr '\n' ' ' < $(RESULTS)/reports/$${stage}_figures.txt; echo; done

# The placed paths at SS, before and after the clock tree, sorted into the classes of
# runs/speed_grade_trial.rst.
g938-trial-paths: private RESULTS := $(G938_TRIAL)
g938-trial-paths: g938-trial-route
	$(call stage,reports/path_classes_7_detail_place.txt,7_detail_place.odb,scripts/path_classes.tcl $(G938_TRIAL_SETTINGS) \
	  $(LAYOUT_SETTINGS),INPUT=7_detail_place.odb STAGE=scripts/path_classes.tcl $(call layout,path_classes_place,flow/g938/trial.tcl))
	$(call stage,reports/path_classes_8_cts.txt,8_cts.odb,scripts/path_classes.tcl $(G938_TRIAL_SETTINGS) $(LAYOUT_SETTINGS),\
	  INPUT=8_cts.odb STAGE=scripts/path_classes.tcl $(call layout,path_classes_cts,flow/g938/trial.tcl))
	$(call stage,reports/path_classes_11_final.txt,11_final.odb,scripts/path_classes.tcl $(G938_TRIAL_SETTINGS) \
	  $(LAYOUT_SETTINGS),INPUT=11_final.odb STAGE=scripts/path_classes.tcl $(call layout,path_classes_final,flow/g938/trial.tcl))
	@cat $(RESULTS)/reports/path_classes_7_detail_place.txt $(RESULTS)/reports/path_classes_8_cts.txt \
	  $(RESULTS)/reports/path_classes_11_final.txt

g938-trial: g938-trial-paths g938-trial-route

# OWN CHECKS OF THE GRADE
# The placed layout keeps the floorplan and scan targets, and the final one the released outline,
# macros and pins. The spare check holds the clusters as in the stepping, the four-state reset runs on
# the grade's RTL, scan shift and SLVT as before, and the grade's AXI manager runs in lock step with
# the flush fix's.
g938-checks: $(G938_RESULTS)/final.def g938-sources lp-released-floorplan
	DEF=$(G938_FLOW)/placed.def openroad -exit -no_splash scripts/check_floorplan.tcl
	START_USED=$$(DEF=$(G938_FLOW)/final.def openroad -exit -no_splash scripts/check_floorplan.tcl | \
	  sed -n 's/^utilization of the free area: \([0-9.]*\)%.*/\1/p') && test -n "$$START_USED" && \
	  START_USED=$$START_USED FLOORPLAN_REFERENCE=$(LP_FLOORPLAN) DEF=$(G938_RESULTS)/final.def \
	    openroad -exit -no_splash scripts/check_floorplan.tcl
	@$(call check_spares,$(G938_RESULTS)/final.def) > $(G938_RESULTS)/logs/spares_check.log 2>&1; status=$$?; \
	  grep -v "^\[INFO" $(G938_RESULTS)/logs/spares_check.log > $(G938_RESULTS)/reports/spares_check.txt; \
	  cat $(G938_RESULTS)/reports/spares_check.txt; exit $$status
	$(MAKE) check-scan check-vt RESULTS=$(G938_RESULTS) CHECK_LAYOUT=final SLVT_LIMIT_PCT=35
	$(MAKE) check-reset RTL_FILES="$(G938_RTL)"
	$(MAKE) g938-axi-lockstep g938-clock-figures

# Insertion delay, skew of the register clocks, and the port registers' distance from the mean
# arrival, at SS and FF on the final database, each corner in a session of its own.
g938-clock-figures: $(G938_RESULTS)/final.def
	@for corner in SS FF; do \
	  CORNER=$$corner DEF=$(G938_RESULTS)/final.def SPEF=$(G938_RESULTS)/final.spef CORE_PERIOD=1066.6 \
	    openroad -exit -no_splash scripts/clock_figures.tcl > $(G938_RESULTS)/logs/clock_figures_$$corner.log 2>&1 || \
	    { tail -5 $(G938_RESULTS)/logs/clock_figures_$$corner.log; exit 1; }; \
	  grep -A3 "^corner " $(G938_RESULTS)/logs/clock_figures_$$corner.log; \
	done | tee $(G938_RESULTS)/reports/clock_figures.txt; test $$(grep -c "^port registers" $(G938_RESULTS)/reports/clock_figures.txt) -eq 2

# The two long runs of the bench, on the grade's RTL and bench.
g938-long-runs: g938-sources
	$(MAKE) long-runs RTL_FILES="$(G938_RTL)" LONG_BENCH="$(addprefix $(G938_SOURCES)/,$(LONG_BENCH))" \
	  LONG_LOGS=$(BUILD)/long_runs_g938

# LAYOUT PICTURE
g938-picture: $(G938_RESULTS)/final.def
	QT_QPA_PLATFORM=offscreen DEF=$(G938_RESULTS)/final.def PNG=doc/layout_938.png openroad -exit -no_splash flow/picture.tcl
