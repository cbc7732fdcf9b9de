.PHONY: place floorplan macros pins pdn scan_swap global_place scan_stitch detail_place place-checks check-floorplan picture \
	cts global_route detail_route route final gds pin-order

# STAGE KEYS
# A stage runs again only when the content of its inputs, its scripts or the stage before it changes.
# $(call stage,OUTPUT,PREVIOUS,INPUTS,COMMAND)
define stage
	@mkdir -p $(RESULTS)/keys $(RESULTS)/logs $(RESULTS)/reports
	@key=$$({ cat $(RESULTS)/keys/$(2) 2>/dev/null; echo '$(TOOL_VERSIONS)'; cat $(3); } | sha1sum | cut -c1-40); \
	if [ -f $(RESULTS)/$(1) ] && [ "$$(cat $(RESULTS)/keys/$(notdir $(1)) 2>/dev/null)" = "$$key" ]; then \
	  echo "$(1) unchanged"; \
	else \
	  rm -f $(RESULTS)/keys/$(notdir $(1)); echo "$(1)"; start=$$(date +%s); \
	  $(4) && echo $$key > $(RESULTS)/keys/$(notdir $(1)) && echo "$(1) took $$(( $$(date +%s) - start )) s"; \
	fi
endef

LAYOUT_SETTINGS := flow/open.tcl flow/settings.tcl tools/layout.tcl flow/flow.sdc constraints/func.sdc constraints/common.sdc

# LAYOUT STAGES
floorplan: synth
	$(call stage,2_1_floorplan.odb,1_synth.v,flow/floorplan.tcl $(LAYOUT_SETTINGS),$(call layout,floorplan,flow/floorplan.tcl))
macros: floorplan
	$(call stage,2_2_macros.odb,2_1_floorplan.odb,flow/macros.tcl $(LAYOUT_SETTINGS),$(call layout,macros,flow/macros.tcl))
pins: macros
	$(call stage,2_3_pins.odb,2_2_macros.odb,flow/pins.tcl $(LAYOUT_SETTINGS),$(call layout,pins,flow/pins.tcl))
pdn: pins
	$(call stage,3_pdn.odb,2_3_pins.odb,flow/pdn.tcl $(LAYOUT_SETTINGS),$(call layout,pdn,flow/pdn.tcl))
scan_swap: pdn
	$(call stage,4_scan_swap.odb,3_pdn.odb,flow/scan_swap.tcl $(LAYOUT_SETTINGS),$(call layout,scan_swap,flow/scan_swap.tcl))
global_place: scan_swap
	$(call stage,5_global_place.odb,4_scan_swap.odb,flow/global_place.tcl $(LAYOUT_SETTINGS),$(call layout,global_place,flow/global_place.tcl))
scan_stitch: global_place
	$(call stage,6_scan_stitch.odb,5_global_place.odb,flow/scan_stitch.tcl $(LAYOUT_SETTINGS),$(call layout,scan_stitch,flow/scan_stitch.tcl))
detail_place: scan_stitch
	$(call stage,7_detail_place.odb,6_scan_stitch.odb,flow/detail_place.tcl $(LAYOUT_SETTINGS),$(call layout,detail_place,flow/detail_place.tcl))
	@cat $(RESULTS)/reports/place_wns.txt $(RESULTS)/reports/place_tns.txt

# CONSTRAINTS, MACROS AND SUPPLIES OF THE PLACED DESIGN
place-checks: detail_place
	$(call stage,reports/checks_func.txt,7_detail_place.odb,flow/checks.tcl $(LAYOUT_SETTINGS),MODE=func $(call layout,checks_func,flow/checks.tcl))
	$(call stage,reports/checks_shift.txt,7_detail_place.odb,flow/checks.tcl constraints/shift.sdc $(LAYOUT_SETTINGS),MODE=shift $(call layout,checks_shift,flow/checks.tcl))

place: place-checks

$(RESULTS)/placed.def: place ;

# CLOCK TREE AND ROUTING
# These stages always run on the same number of threads, because their results repeat exactly only
# at a fixed count.
ROUTE_THREADS := 8
ROUTE_SETTINGS := flow/report.tcl $(LAYOUT_SETTINGS)

cts: place
	$(call stage,8_cts.odb,7_detail_place.odb,flow/cts.tcl $(ROUTE_SETTINGS),$(call layout,cts,flow/cts.tcl,$(ROUTE_THREADS)))
	@cat $(RESULTS)/reports/cts_figures.txt
global_route: cts
	$(call stage,9_global_route.odb,8_cts.odb,flow/global_route.tcl $(ROUTE_SETTINGS),\
	  $(call layout,global_route,flow/global_route.tcl,$(ROUTE_THREADS)))
	@cat $(RESULTS)/reports/global_route_figures.txt
detail_route: global_route
	$(call stage,10_detail_route.odb,9_global_route.odb,flow/detail_route.tcl $(ROUTE_SETTINGS),\
	  $(call layout,detail_route,flow/detail_route.tcl,$(ROUTE_THREADS)))
	@cat $(RESULTS)/reports/detail_route_figures.txt

route: detail_route

# FILL, CHECKS AND THE FINAL VIEWS
final: route
	$(call stage,11_final.odb,10_detail_route.odb,flow/final.tcl $(ROUTE_SETTINGS),$(call layout,final,flow/final.tcl,$(ROUTE_THREADS)))
	@cat $(RESULTS)/reports/final_figures.txt

$(RESULTS)/final.def: final ;

# GDS
# KLayout merges the kit's cell layouts into the routed DEF, with the platform's layer map.
PLATFORM := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram7_2048x39,$(PLATFORM)/lef/$(macro).lef)
CELL_GDS := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

gds: final
	$(call stage,final.gds,11_final.odb,flow/gds.py,\
	  klayout -zz -r flow/gds.py -rd lyt=$(PLATFORM)/KLayout/asap7.lyt -rd "lefs=$(GDS_LEFS)" \
	    -rd def_file=$(RESULTS)/final.def -rd "cell_gds=$(CELL_GDS)" -rd macro_prefix=fakeram \
	    -rd gds_file=$(RESULTS)/final.gds > $(RESULTS)/logs/gds.log 2>&1 || { tail -20 $(RESULTS)/logs/gds.log; exit 1; })

signoff: gds

# PIN ORDER
# The hand-off list of the ports, edge by edge, is written from the routed design into doc/.
pin-order: $(RESULTS)/final.def
	DEF=$(RESULTS)/final.def ORDER=doc/pin_order.txt openroad -exit -no_splash flow/pin_order.tcl

# OWN FLOORPLAN AND SCAN TARGETS
check-floorplan: $(RESULTS)/placed.def
	DEF=$(RESULTS)/placed.def openroad -exit -no_splash scripts/check_floorplan.tcl

# LAYOUT PICTURE
picture: $(RESULTS)/final.def
	QT_QPA_PLATFORM=offscreen DEF=$(RESULTS)/final.def PNG=doc/layout.png openroad -exit -no_splash flow/picture.tcl
