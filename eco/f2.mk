.PHONY: f2 f2-sources f2-synth f2-start f2-patch f2-metal f2-final f2-gds f2-checks f2-long-runs

# METAL-ONLY ECO: REVISION IN THE ID REGISTER
# The revision euonymus_ftl_832_f2 is the spare layout with the ID register's low byte raised to 0x02,
# made from spares and wires alone. Its RTL and bench are those of the revision with the response ID
# check, with the patches of eco/ applied on top.
F2_RESULTS  := $(BUILD)/$(TOP)_832_f2
F2_SOURCES  := $(F2_RESULTS)/src
F2_RTL      := $(addprefix $(F2_SOURCES)/,$(RTL_FILES))
F2_PATCHES  := eco/f1_rtl.patch eco/f1_bench.patch eco/f2_rtl.patch eco/f2_bench.patch

f2-sources f2-synth f2-start f2-patch f2-metal f2-final f2-gds: private RESULTS := $(F2_RESULTS)

# SOURCES
f2-sources:
	$(call stage,src/rtl/euonymus_ftl.sv,,$(F2_PATCHES) $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/models/*.v)),\
	  rm -rf $(F2_SOURCES) && mkdir -p $(F2_SOURCES) && cp -r rtl tb $(F2_SOURCES)/ && \
	  for patch in $(F2_PATCHES); do patch -s -p1 -d $(F2_SOURCES) < $$patch || exit 1; done)

# SYNTHESIS OF THE PATCHED RTL
f2-synth: f2-sources
	$(call stage,1_synth.v,,eco/f1_rtl.patch eco/f2_rtl.patch $(RTL_FILES) tools/synth.tcl constraints/func.sdc constraints/common.sdc,\
	  $(call synthesize,$(RESULTS),$(F2_RTL)))

# START
# The spare layout's final database and parasitics.
f2-start: spares-final
	$(call stage,0_start.odb,,$(SPARES_RESULTS)/keys/final.odb,\
	  cp $(SPARES_RESULTS)/final.odb $(RESULTS)/0_start.odb && cp $(SPARES_RESULTS)/final.spef $(RESULTS)/0_start.spef)

# PATCH
# The register inputs whose function changed, each as one term of two layout nets, found by comparing
# the syntheses before and after the patch against the spare layout's netlist.
f2-patch: f2-synth f2-start f1-synth
	$(call stage,metal_patch.tcl,1_synth.v,scripts/metal_patch.py scripts/eco_patch.py $(SPARES_RESULTS)/keys/final.odb $(F1_RESULTS)/keys/1_synth.v,\
	  python3 scripts/metal_patch.py --layout $(SPARES_RESULTS)/final.v --before $(F1_RESULTS)/1_synth.v \
	    --after $(RESULTS)/1_synth.v $(addprefix --lib ,$(F1_LIBS)) --hold scan_en --scope u_csr. \
	    --out $(RESULTS)/metal_patch.tcl > $(RESULTS)/reports/metal_patch.txt 2>&1 || \
	  { cat $(RESULTS)/reports/metal_patch.txt; exit 1; })
	@cat $(RESULTS)/reports/metal_patch.txt

# SPARES AND WIRES
# The instances of the spare layout are counted again, and none may be added, removed, resized or moved.
f2-metal: f2-patch
	$(call stage,1_metal1.odb,metal_patch.tcl,eco/metal1.tcl constraints/func_832.sdc $(ROUTE_SETTINGS),\
	  $(call layout,metal1,eco/metal1.tcl,$(ROUTE_THREADS)))
	@grep -v "^rerouted " $(RESULTS)/reports/metal1_figures.txt
	$(call stage,reports/metal_changes.txt,1_metal1.odb,scripts/eco_changes.tcl,\
	  tclsh scripts/eco_changes.tcl $(SPARES_RESULTS)/final.def $(RESULTS)/metal1.def 0 \
	    > $(RESULTS)/reports/metal_changes.txt || { cat $(RESULTS)/reports/metal_changes.txt; exit 1; })
	@cat $(RESULTS)/reports/metal_changes.txt

# FINAL VIEWS
f2-final: f2-metal
	$(call stage,final.odb,1_metal1.odb,eco/f2.mk,\
	  cp $(RESULTS)/1_metal1.odb $(RESULTS)/final.odb && cp $(RESULTS)/metal1.def $(RESULTS)/final.def && \
	  cp $(RESULTS)/metal1.v $(RESULTS)/final.v && cp $(RESULTS)/metal1.spef $(RESULTS)/final.spef)

$(F2_RESULTS)/final.def: f2-final ;

f2-gds: f2-final
	$(call stage,final.gds,final.odb,flow/gds.py,\
	  klayout -zz -r flow/gds.py -rd lyt=$(PLATFORM)/KLayout/asap7.lyt -rd "lefs=$(GDS_LEFS)" \
	    -rd def_file=$(RESULTS)/final.def -rd "cell_gds=$(CELL_GDS)" -rd macro_prefix=fakeram \
	    -rd gds_file=$(RESULTS)/final.gds > $(RESULTS)/logs/gds.log 2>&1 || { tail -20 $(RESULTS)/logs/gds.log; exit 1; })

f2: f2-gds f2-equivalence

# OWN CHECKS OF THE REVISION
# The floorplan may not change from the spare layout's, the spares that the patch took must be the
# only ones untied, the four-state reset runs on the patched RTL, and scan shift and SLVT as before.
f2-checks: $(F2_RESULTS)/final.def f2-sources
	START_USED=$$(DEF=$(SPARES_RESULTS)/final.def openroad -exit -no_splash scripts/check_floorplan.tcl | \
	  sed -n 's/^utilization of the free area: \([0-9.]*\)%.*/\1/p') && test -n "$$START_USED" && \
	  START_USED=$$START_USED DEF=$(F2_RESULTS)/final.def openroad -exit -no_splash scripts/check_floorplan.tcl
	@used=$$(sed -n 's/^spare_used \([^ ]*\) .*/\1/p' $(F2_RESULTS)/reports/metal1_figures.txt | paste -sd, -) && \
	  test -n "$$used" && \
	  $(call check_spares,$(F2_RESULTS)/final.def,SPARES_USED=$$used) > $(F2_RESULTS)/logs/spares_check.log 2>&1; \
	  status=$$?; grep -v "^\[INFO" $(F2_RESULTS)/logs/spares_check.log > $(F2_RESULTS)/reports/spares_check.txt; \
	  cat $(F2_RESULTS)/reports/spares_check.txt; exit $$status
	$(MAKE) check-scan check-vt RESULTS=$(F2_RESULTS) CHECK_LAYOUT=final SLVT_LIMIT_PCT=35
	$(MAKE) check-reset RTL_FILES="$(F2_RTL)"

# The two long runs of the bench, on the patched RTL and bench.
f2-long-runs: f2-sources
	$(MAKE) long-runs RTL_FILES="$(F2_RTL)" LONG_BENCH="$(addprefix $(F2_SOURCES)/,$(LONG_BENCH))" \
	  LONG_LOGS=$(BUILD)/long_runs_f2
