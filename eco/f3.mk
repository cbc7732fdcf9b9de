.PHONY: f3 f3-sources f3-synth f3-start f3-patch f3-metal f3-final f3-gds f3-checks f3-long-runs

# METAL-ONLY ECO: FLUSH WRITE-BACK ORDER
# The revision euonymus_ftl_832_lp_f3 is the low-power stepping's spare layout with the flush fix of
# eco/f3_rtl.patch built from its spares and wires alone. A flush step now leaves a written-back line
# invalid, and the ID register reads revision 0x03. Its RTL and bench are the stepping's with the
# patches of eco/ on top.
F3_RESULTS  := $(BUILD)/$(TOP)_832_lp_f3
F3_SOURCES  := $(F3_RESULTS)/src
F3_RTL      := $(addprefix $(F3_SOURCES)/,$(RTL_FILES))
F3_PATCHES  := $(LP_PATCHES) eco/f3_rtl.patch eco/f3_bench.patch

f3-sources f3-synth f3-start f3-patch f3-metal f3-final f3-gds: private RESULTS := $(F3_RESULTS)

# SOURCES
f3-sources:
	$(call stage,src/rtl/euonymus_ftl.sv,,$(F3_PATCHES) $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/models/*.v)),\
	  rm -rf $(F3_SOURCES) && mkdir -p $(F3_SOURCES) && cp -r rtl tb $(F3_SOURCES)/ && \
	  for patch in $(F3_PATCHES); do patch -s -p1 -d $(F3_SOURCES) < $$patch || exit 1; done)

# SYNTHESIS OF THE PATCHED RTL
# With the stepping's own script, so that its netlist differs from the stepping's synthesis only where
# the patch does.
f3-synth: f3-sources
	$(call stage,1_synth.v,,$(F3_PATCHES) $(RTL_FILES) tools/synth_lp.tcl \
	  constraints/func_832.sdc constraints/func.sdc constraints/common.sdc,\
	  $(SYNTHESIS) tools/synth_lp.tcl $(abspath $(RESULTS)) $(THREADS) $(F3_RTL) > $(RESULTS)/logs/synth.log 2>&1 || \
	    { tail -20 $(RESULTS)/logs/synth.log; exit 1; })

# START
# The stepping's final database and parasitics, spares included.
f3-start: lp-eco
	$(call stage,0_start.odb,,$(LP_RESULTS)/keys/final.odb,\
	  cp $(LP_RESULTS)/final.odb $(RESULTS)/0_start.odb && cp $(LP_RESULTS)/final.spef $(RESULTS)/0_start.spef)

# PATCH
# The register inputs whose function changed in the map cache and the register file, each as one term
# of two layout nets, found by comparing the syntheses before and after the patch against the
# stepping's netlist.
f3-patch: f3-synth f3-start
	$(call stage,metal_patch.tcl,1_synth.v,scripts/metal_patch.py scripts/eco_patch.py $(LP_RESULTS)/keys/final.odb \
	  $(LP_FLOW)/keys/1_synth.v,\
	  python3 scripts/metal_patch.py --layout $(LP_RESULTS)/final.v --before $(LP_FLOW)/1_synth.v \
	    --after $(RESULTS)/1_synth.v $(addprefix --lib ,$(F1_LIBS)) --hold scan_en --scope u_map_cache. --scope u_csr. \
	    --out $(RESULTS)/metal_patch.tcl > $(RESULTS)/reports/metal_patch.txt 2>&1 || \
	  { cat $(RESULTS)/reports/metal_patch.txt; exit 1; })
	@cat $(RESULTS)/reports/metal_patch.txt

# SPARES AND WIRES
# The instances of the stepping's layout are counted again, and none may be added, removed, resized
# or moved.
f3-metal: f3-patch
	$(call stage,1_metal1.odb,metal_patch.tcl,eco/metal1.tcl constraints/func_832.sdc $(ROUTE_SETTINGS),\
	  $(call layout,metal1,eco/metal1.tcl,$(ROUTE_THREADS)))
	@grep -v "^rerouted " $(RESULTS)/reports/metal1_figures.txt
	$(call stage,reports/metal_changes.txt,1_metal1.odb,scripts/eco_changes.tcl,\
	  tclsh scripts/eco_changes.tcl $(LP_RESULTS)/final.def $(RESULTS)/metal1.def 0 \
	    > $(RESULTS)/reports/metal_changes.txt || { cat $(RESULTS)/reports/metal_changes.txt; exit 1; })
	@cat $(RESULTS)/reports/metal_changes.txt

# FINAL VIEWS
f3-final: f3-metal
	$(call stage,final.odb,1_metal1.odb,eco/f3.mk,\
	  cp $(RESULTS)/1_metal1.odb $(RESULTS)/final.odb && cp $(RESULTS)/metal1.def $(RESULTS)/final.def && \
	  cp $(RESULTS)/metal1.v $(RESULTS)/final.v && cp $(RESULTS)/metal1.spef $(RESULTS)/final.spef)

$(F3_RESULTS)/final.def: f3-final ;

f3-gds: f3-final
	$(call stage,final.gds,final.odb,flow/gds.py,\
	  klayout -zz -r flow/gds.py -rd lyt=$(PLATFORM)/KLayout/asap7.lyt -rd "lefs=$(GDS_LEFS)" \
	    -rd def_file=$(RESULTS)/final.def -rd "cell_gds=$(CELL_GDS)" -rd macro_prefix=fakeram \
	    -rd gds_file=$(RESULTS)/final.gds > $(RESULTS)/logs/gds.log 2>&1 || { tail -20 $(RESULTS)/logs/gds.log; exit 1; })

f3: f3-gds f3-equivalence

# OWN CHECKS OF THE REVISION
# The floorplan may not change from the stepping's, the spares that the patch took must be the only
# ones untied, the four-state reset runs on the patched RTL, and scan shift and SLVT as before. The
# flush proof shows that the patch changes nothing but what a flush step writes.
f3-checks: $(F3_RESULTS)/final.def f3-sources lp-released-floorplan
	START_USED=$$(DEF=$(LP_RESULTS)/final.def openroad -exit -no_splash scripts/check_floorplan.tcl | \
	  sed -n 's/^utilization of the free area: \([0-9.]*\)%.*/\1/p') && test -n "$$START_USED" && \
	  START_USED=$$START_USED FLOORPLAN_REFERENCE=$(LP_FLOORPLAN) DEF=$(F3_RESULTS)/final.def \
	    openroad -exit -no_splash scripts/check_floorplan.tcl
	@used=$$(sed -n 's/^spare_used \([^ ]*\) .*/\1/p' $(F3_RESULTS)/reports/metal1_figures.txt | paste -sd, -) && \
	  test -n "$$used" && \
	  $(call check_spares,$(F3_RESULTS)/final.def,SPARES_USED=$$used) > $(F3_RESULTS)/logs/spares_check.log 2>&1; \
	  status=$$?; grep -v "^\[INFO" $(F3_RESULTS)/logs/spares_check.log > $(F3_RESULTS)/reports/spares_check.txt; \
	  cat $(F3_RESULTS)/reports/spares_check.txt; exit $$status
	$(MAKE) check-scan check-vt RESULTS=$(F3_RESULTS) CHECK_LAYOUT=final SLVT_LIMIT_PCT=35
	$(MAKE) check-reset RTL_FILES="$(F3_RTL)"
	$(MAKE) flush-proof

# The two long runs of the bench, on the patched RTL and bench.
f3-long-runs: f3-sources
	$(MAKE) long-runs RTL_FILES="$(F3_RTL)" LONG_BENCH="$(addprefix $(F3_SOURCES)/,$(LONG_BENCH))" \
	  LONG_LOGS=$(BUILD)/long_runs_f3
