.PHONY: place floorplan macros pins pdn scan_swap global_place scan_stitch detail_place place-checks check-floorplan picture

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

LAYOUT_SETTINGS := flow/open.tcl flow/settings.tcl flow/flow.sdc constraints/func.sdc constraints/common.sdc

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

# OWN FLOORPLAN AND SCAN TARGETS
check-floorplan: $(RESULTS)/placed.def
	DEF=$(RESULTS)/placed.def openroad -exit -no_splash scripts/check_floorplan.tcl

# LAYOUT PICTURE
picture: $(RESULTS)/placed.def
	QT_QPA_PLATFORM=offscreen DEF=$(RESULTS)/placed.def PNG=doc/layout.png openroad -exit -no_splash flow/picture.tcl
