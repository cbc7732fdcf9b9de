.PHONY: lp lp-sources lp-synth lp-floorplan lp-macros lp-pins lp-pdn lp-scan_swap lp-global_place lp-scan_stitch \
	lp-detail_place lp-place-checks lp-place lp-cts lp-global_route lp-detail_route lp-final lp-route lp-spares-start lp-spares \
	lp-eco lp-gds lp-released-floorplan lp-checks lp-checks-fault lp-long-runs lp-gate-proof lp-gate-proof-fault lp-picture

# LOW-POWER STEPPING
# The revision euonymus_ftl_832_lp is a full-layer stepping with the function of euonymus_ftl_832_f2
# and the power patch of eco/, built from synthesis to GDS at 832 MHz by the released stages with the
# stepping's settings (flow/lp/), its own clock tree stage, and the spare stage of eco/. The layout
# stages run in flow/ of the revision's folder, and the spare stage writes the final views beside it.
LP_RESULTS := $(BUILD)/$(TOP)_832_lp
LP_FLOW    := $(LP_RESULTS)/flow
LP_SOURCES := $(LP_RESULTS)/src
LP_RTL     := $(addprefix $(LP_SOURCES)/,$(RTL_FILES))
LP_PATCHES := eco/f1_rtl.patch eco/f1_bench.patch eco/f2_rtl.patch eco/f2_bench.patch eco/lp_rtl.patch
RESULTS_800 := $(BUILD)/$(TOP)
LP_SETTINGS := flow/lp/stage.tcl flow/lp/settings.tcl flow/lp/flow.sdc constraints/func_832.sdc

lp-sources: private RESULTS := $(LP_RESULTS)
lp-synth lp-floorplan lp-macros lp-pins lp-pdn lp-scan_swap lp-global_place lp-scan_stitch lp-detail_place \
lp-place-checks lp-cts lp-global_route lp-detail_route lp-final: private RESULTS := $(LP_FLOW)
lp-spares-start lp-spares lp-eco lp-gds: private RESULTS := $(LP_RESULTS)

# $(call lp_stage,LOG,SCRIPT[,THREADS]) runs a layout stage with the stepping's settings.
lp_stage = STAGE=$(2) $(call layout,$(1),flow/lp/stage.tcl,$(3))

# SOURCES
lp-sources:
	$(call stage,src/rtl/euonymus_ftl.sv,,$(LP_PATCHES) $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/models/*.v)),\
	  rm -rf $(LP_SOURCES) && mkdir -p $(LP_SOURCES) && cp -r rtl tb $(LP_SOURCES)/ && \
	  for patch in $(LP_PATCHES); do patch -s -p1 -d $(LP_SOURCES) < $$patch || exit 1; done)

# SYNTHESIS AT 832 MHZ
lp-synth: lp-sources
	$(call stage,1_synth.v,,eco/f1_rtl.patch eco/f2_rtl.patch eco/lp_rtl.patch $(RTL_FILES) tools/synth_lp.tcl \
	  constraints/func_832.sdc constraints/func.sdc constraints/common.sdc,\
	  $(SYNTHESIS) tools/synth_lp.tcl $(abspath $(RESULTS)) $(THREADS) $(LP_RTL) > $(RESULTS)/logs/synth.log 2>&1 || \
	    { tail -20 $(RESULTS)/logs/synth.log; exit 1; })
	@$(call synth_summary,$(RESULTS))

# PLACEMENT
# The released stages, from the floorplan to the detailed placement, with the stepping's settings.
lp-floorplan: lp-synth
	$(call stage,2_1_floorplan.odb,1_synth.v,flow/floorplan.tcl $(LP_SETTINGS) $(LAYOUT_SETTINGS),$(call lp_stage,floorplan,flow/floorplan.tcl))
lp-macros: lp-floorplan
	$(call stage,2_2_macros.odb,2_1_floorplan.odb,flow/macros.tcl $(LP_SETTINGS) $(LAYOUT_SETTINGS),$(call lp_stage,macros,flow/macros.tcl))
# The released layout's pin placement, as its pin stage wrote it, and room kept for the spare clusters.
lp-pins: lp-macros place
	$(call stage,2_3_pins.odb,2_2_macros.odb,flow/lp/pins.tcl $(RESULTS_800)/pin_order.tcl $(LP_SETTINGS) $(LAYOUT_SETTINGS),\
	  RELEASED_PINS=$(RESULTS_800)/pin_order.tcl $(call lp_stage,pins,flow/lp/pins.tcl))
lp-pdn: lp-pins
	$(call stage,3_pdn.odb,2_3_pins.odb,flow/pdn.tcl $(LP_SETTINGS) $(LAYOUT_SETTINGS),$(call lp_stage,pdn,flow/pdn.tcl))
lp-scan_swap: lp-pdn
	$(call stage,4_scan_swap.odb,3_pdn.odb,flow/scan_swap.tcl $(LP_SETTINGS) $(LAYOUT_SETTINGS),$(call lp_stage,scan_swap,flow/scan_swap.tcl))
lp-global_place: lp-scan_swap
	$(call stage,5_global_place.odb,4_scan_swap.odb,flow/global_place.tcl $(LP_SETTINGS) $(LAYOUT_SETTINGS),$(call lp_stage,global_place,flow/global_place.tcl))
lp-scan_stitch: lp-global_place
	$(call stage,6_scan_stitch.odb,5_global_place.odb,flow/scan_stitch.tcl $(LP_SETTINGS) $(LAYOUT_SETTINGS),$(call lp_stage,scan_stitch,flow/scan_stitch.tcl))
lp-detail_place: lp-scan_stitch
	$(call stage,7_detail_place.odb,6_scan_stitch.odb,flow/detail_place.tcl $(LP_SETTINGS) $(LAYOUT_SETTINGS),$(call lp_stage,detail_place,flow/detail_place.tcl))

lp-place-checks: lp-detail_place
	$(call stage,reports/checks_func_832.txt,7_detail_place.odb,flow/checks.tcl $(LP_SETTINGS) $(LAYOUT_SETTINGS),\
	  MODE=func_832 $(call lp_stage,checks_func,flow/checks.tcl))
	$(call stage,reports/checks_shift.txt,7_detail_place.odb,flow/checks.tcl constraints/shift.sdc $(LP_SETTINGS) $(LAYOUT_SETTINGS),\
	  MODE=shift $(call lp_stage,checks_shift,flow/checks.tcl))

lp-place: lp-place-checks
	@cat $(LP_FLOW)/reports/place_wns.txt $(LP_FLOW)/reports/place_tns.txt

# CLOCK TREE AND ROUTING
lp-cts: lp-place
	$(call stage,8_cts.odb,7_detail_place.odb,flow/lp/cts.tcl $(LP_SETTINGS) $(ROUTE_SETTINGS),\
	  $(call lp_stage,cts,flow/lp/cts.tcl,$(ROUTE_THREADS)))
	@cat $(LP_FLOW)/reports/cts_figures.txt
lp-global_route: lp-cts
	$(call stage,9_global_route.odb,8_cts.odb,flow/global_route.tcl $(LP_SETTINGS) $(ROUTE_SETTINGS),\
	  $(call lp_stage,global_route,flow/global_route.tcl,$(ROUTE_THREADS)))
	@cat $(LP_FLOW)/reports/global_route_figures.txt
lp-detail_route: lp-global_route
	$(call stage,10_detail_route.odb,9_global_route.odb,flow/detail_route.tcl $(LP_SETTINGS) $(ROUTE_SETTINGS),\
	  $(call lp_stage,detail_route,flow/detail_route.tcl,$(ROUTE_THREADS)))
	@cat $(LP_FLOW)/reports/detail_route_figures.txt
lp-final: lp-detail_route
	$(call stage,11_final.odb,10_detail_route.odb,flow/lp/final.tcl $(LP_SETTINGS) $(ROUTE_SETTINGS),\
	  $(call lp_stage,final,flow/lp/final.tcl,$(ROUTE_THREADS)))
	@cat $(LP_FLOW)/reports/final_figures.txt

lp-route: lp-final

# SPARES
# The spare stage of the released spare layout, unchanged, on the stepping's routed database.
lp-spares-start: lp-final
	$(call stage,0_start.odb,,$(LP_FLOW)/keys/11_final.odb,\
	  cp $(LP_FLOW)/11_final.odb $(RESULTS)/0_start.odb && cp $(LP_FLOW)/final.spef $(RESULTS)/0_start.spef)

lp-spares: lp-spares-start
	$(call stage,1_spares.odb,0_start.odb,eco/spares.tcl constraints/func_832.sdc $(ROUTE_SETTINGS),\
	  $(call layout,spares,eco/spares.tcl,$(ROUTE_THREADS)))
	@cat $(RESULTS)/reports/spares_figures.txt
	$(call stage,reports/spares_changes.txt,1_spares.odb,scripts/eco_changes.tcl,\
	  tclsh scripts/eco_changes.tcl $(LP_FLOW)/final.def $(RESULTS)/spares.def $(SPARE_LIMIT_PCT) 'spare_*_flop' \
	    > $(RESULTS)/reports/spares_changes.txt || { cat $(RESULTS)/reports/spares_changes.txt; exit 1; })
	@cat $(RESULTS)/reports/spares_changes.txt

# LAST REPAIR
# Hold where it misses, on the routed database with its spares, as a scripted round of its own.
lp-eco: lp-spares
	$(call stage,2_eco.odb,1_spares.odb,flow/lp/eco.tcl constraints/func_832.sdc $(ROUTE_SETTINGS),\
	  $(call layout,eco,flow/lp/eco.tcl,$(ROUTE_THREADS)))
	@cat $(RESULTS)/reports/eco_figures.txt
	$(call stage,reports/eco_changes.txt,2_eco.odb,scripts/eco_changes.tcl,\
	  tclsh scripts/eco_changes.tcl $(RESULTS)/spares.def $(RESULTS)/eco.def 3 \
	    > $(RESULTS)/reports/eco_changes.txt || { cat $(RESULTS)/reports/eco_changes.txt; exit 1; })
	@cat $(RESULTS)/reports/eco_changes.txt
	$(call stage,final.odb,2_eco.odb,flow/lp.mk,\
	  cp $(RESULTS)/2_eco.odb $(RESULTS)/final.odb && cp $(RESULTS)/eco.def $(RESULTS)/final.def && \
	  cp $(RESULTS)/eco.v $(RESULTS)/final.v && cp $(RESULTS)/eco.spef $(RESULTS)/final.spef)

$(LP_RESULTS)/final.def: lp-eco ;

lp-gds: lp-eco
	$(call stage,final.gds,final.odb,flow/gds.py,\
	  klayout -zz -r flow/gds.py -rd lyt=$(PLATFORM)/KLayout/asap7.lyt -rd "lefs=$(GDS_LEFS)" \
	    -rd def_file=$(RESULTS)/final.def -rd "cell_gds=$(CELL_GDS)" -rd macro_prefix=fakeram \
	    -rd gds_file=$(RESULTS)/final.gds > $(RESULTS)/logs/gds.log 2>&1 || { tail -20 $(RESULTS)/logs/gds.log; exit 1; })

lp: lp-gds

# OWN CHECKS OF THE STEPPING
# The placed layout keeps the floorplan and scan targets, and the final one the released outline,
# macros and pins, listed from the metal fix's layout. The spare check holds the clusters as in the
# spare layout, the four-state reset runs on the stepping's RTL, and scan shift and SLVT as before.
LP_FLOORPLAN := $(LP_RESULTS)/reports/released_floorplan.txt

lp-released-floorplan: $(F2_RESULTS)/final.def
	@mkdir -p $(LP_RESULTS)/reports
	FLOORPLAN_OUT=$(LP_FLOORPLAN) DEF=$(F2_RESULTS)/final.def openroad -exit -no_splash scripts/check_floorplan.tcl \
	  > $(LP_RESULTS)/logs/released_floorplan.log 2>&1; test -s $(LP_FLOORPLAN)

lp-checks: $(LP_RESULTS)/final.def lp-sources lp-released-floorplan
	DEF=$(LP_FLOW)/placed.def openroad -exit -no_splash scripts/check_floorplan.tcl
	START_USED=$$(DEF=$(LP_FLOW)/final.def openroad -exit -no_splash scripts/check_floorplan.tcl | \
	  sed -n 's/^utilization of the free area: \([0-9.]*\)%.*/\1/p') && test -n "$$START_USED" && \
	  START_USED=$$START_USED FLOORPLAN_REFERENCE=$(LP_FLOORPLAN) DEF=$(LP_RESULTS)/final.def \
	    openroad -exit -no_splash scripts/check_floorplan.tcl
	@$(call check_spares,$(LP_RESULTS)/final.def) > $(LP_RESULTS)/logs/spares_check.log 2>&1; status=$$?; \
	  grep -v "^\[INFO" $(LP_RESULTS)/logs/spares_check.log > $(LP_RESULTS)/reports/spares_check.txt; \
	  cat $(LP_RESULTS)/reports/spares_check.txt; exit $$status
	$(MAKE) check-scan check-vt RESULTS=$(LP_RESULTS) CHECK_LAYOUT=final SLVT_LIMIT_PCT=35
	$(MAKE) check-reset RTL_FILES="$(LP_RTL)"
	$(MAKE) lp-function-proof lp-gate-proof

# A pin moved by one track in a copy of the released list fails the comparison.
lp-checks-fault: lp-released-floorplan $(LP_RESULTS)/final.def
	@mkdir -p $(CHECKS)
	@awk '/^pin clk / { $$4 += 96; $$6 += 96 } { print }' $(LP_FLOORPLAN) > $(CHECKS)/floorplan_moved_pin.txt
	@if FLOORPLAN_REFERENCE=$(CHECKS)/floorplan_moved_pin.txt DEF=$(LP_RESULTS)/final.def \
	    openroad -exit -no_splash scripts/check_floorplan.tcl > $(CHECKS)/floorplan_moved_pin.log 2>&1; then \
	  echo "check_floorplan.tcl passed a released pin that moved"; exit 1; fi
	@grep -q "FAIL released pin clk differs" $(CHECKS)/floorplan_moved_pin.log || { tail -5 $(CHECKS)/floorplan_moved_pin.log; exit 1; }
	@echo "check_floorplan.tcl fails on a released pin that moved"

# LAYOUT PICTURE
lp-picture: $(LP_RESULTS)/final.def
	QT_QPA_PLATFORM=offscreen DEF=$(LP_RESULTS)/final.def PNG=doc/layout_lp.png openroad -exit -no_splash flow/picture.tcl

# MACRO GATES
# Each SRAM wrapper with its clock gate against the metal fix's wrapper, with the bench's macro models.
lp-gate-proof: lp-sources f2-sources
	scripts/gate_proof.sh $(F2_SOURCES) $(LP_SOURCES) $(LP_RESULTS)/gate_proof $(THREADS)

# A gate that opens on writes alone fails the proof of its wrapper.
lp-gate-proof-fault: lp-sources f2-sources
	@rm -rf $(CHECKS)/gate_write_only && mkdir -p $(CHECKS)/gate_write_only
	@cp -r $(LP_SOURCES)/rtl $(CHECKS)/gate_write_only/
	@patch -s -p1 -d $(CHECKS)/gate_write_only < tests/cases/gate_proof_write_only.patch
	@if scripts/gate_proof.sh $(F2_SOURCES) $(CHECKS)/gate_write_only $(CHECKS)/gate_write_only/proof $(THREADS) \
	    ftl_sram_256x32 > $(CHECKS)/gate_write_only.log 2>&1; then \
	  echo "gate_proof.sh passed tests/cases/gate_proof_write_only.patch"; exit 1; fi
	@grep -q "FAIL ftl_sram_256x32: .* data bits not proved" $(CHECKS)/gate_write_only.log || \
	  { tail -5 $(CHECKS)/gate_write_only.log; exit 1; }
	@echo "gate_proof.sh fails on tests/cases/gate_proof_write_only.patch: $$(tail -1 $(CHECKS)/gate_write_only.log)"

# The two long runs of the bench, on the stepping's RTL and the patched bench.
lp-long-runs: lp-sources
	$(MAKE) long-runs RTL_FILES="$(LP_RTL)" LONG_BENCH="$(addprefix $(LP_SOURCES)/,$(LONG_BENCH))" \
	  LONG_LOGS=$(BUILD)/long_runs_lp
