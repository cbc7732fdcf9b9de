.PHONY: spares spares-start spares-insert spares-final spares-gds spares-checks spares-checks-fault spare-map

# SPARE CELLS OF THE NEXT STEPPING
# The revision euonymus_ftl_832_f1_spares is the routed layout with the response ID check, with
# clusters of spare cells in its filler sites. It keeps that revision's RTL, bench and synthesis.
SPARES_RESULTS := $(BUILD)/$(TOP)_832_f1_spares

# The spares may add up to 2% of the start's instances, and every site must lie within 23 um of a
# cluster (doc/integration.rst). Once a fix has taken spares, each type must still lie within 28 um.
SPARE_LIMIT_PCT  := 2
SPARE_REACH      := 23
SPARE_TYPE_REACH := 28

spares-start spares-insert spares-final spares-gds: private RESULTS := $(SPARES_RESULTS)

# START
spares-start: f1-final
	$(call stage,0_start.odb,,$(F1_RESULTS)/keys/final.odb,\
	  cp $(F1_RESULTS)/final.odb $(RESULTS)/0_start.odb && cp $(F1_RESULTS)/final.spef $(RESULTS)/0_start.spef)

# SPARES
# The instances added are counted against the start, by type, and only the spare flops may be new
# registers.
spares-insert: spares-start
	$(call stage,1_spares.odb,0_start.odb,eco/spares.tcl constraints/func_832.sdc $(ROUTE_SETTINGS),\
	  $(call layout,spares,eco/spares.tcl,$(ROUTE_THREADS)))
	@cat $(RESULTS)/reports/spares_figures.txt
	$(call stage,reports/spares_changes.txt,1_spares.odb,scripts/eco_changes.tcl,\
	  tclsh scripts/eco_changes.tcl $(F1_RESULTS)/final.def $(RESULTS)/spares.def $(SPARE_LIMIT_PCT) 'spare_*_flop' \
	    > $(RESULTS)/reports/spares_changes.txt || { cat $(RESULTS)/reports/spares_changes.txt; exit 1; })
	@cat $(RESULTS)/reports/spares_changes.txt

# FINAL VIEWS
spares-final: spares-insert
	$(call stage,final.odb,1_spares.odb,eco/spares.mk,\
	  cp $(RESULTS)/1_spares.odb $(RESULTS)/final.odb && cp $(RESULTS)/spares.def $(RESULTS)/final.def && \
	  cp $(RESULTS)/spares.v $(RESULTS)/final.v && cp $(RESULTS)/spares.spef $(RESULTS)/final.spef)

$(SPARES_RESULTS)/final.def: spares-final ;

spares-gds: spares-final
	$(call stage,final.gds,final.odb,flow/gds.py,\
	  klayout -zz -r flow/gds.py -rd lyt=$(PLATFORM)/KLayout/asap7.lyt -rd "lefs=$(GDS_LEFS)" \
	    -rd def_file=$(RESULTS)/final.def -rd "cell_gds=$(CELL_GDS)" -rd macro_prefix=fakeram \
	    -rd gds_file=$(RESULTS)/final.gds > $(RESULTS)/logs/gds.log 2>&1 || { tail -20 $(RESULTS)/logs/gds.log; exit 1; })

spares: spares-gds spares-equivalence

# OWN CHECKS OF THE REVISION
# The floorplan is held as for the revision with the ID check, whose RTL this one keeps. The spare
# check holds the ties, open outputs, places and reach of the clusters.
check_spares = DEF=$(1) SPARE_REACH=$(SPARE_REACH) SPARE_TYPE_REACH=$(SPARE_TYPE_REACH) $(2) timeout 300 \
	openroad -exit -no_splash scripts/check_spares.tcl

spares-checks: $(SPARES_RESULTS)/final.def f1-sources
	START_USED=$$(DEF=$(F1_RESULTS)/final.def openroad -exit -no_splash scripts/check_floorplan.tcl | \
	  sed -n 's/^utilization of the free area: \([0-9.]*\)%.*/\1/p') && test -n "$$START_USED" && \
	  START_USED=$$START_USED DEF=$(SPARES_RESULTS)/final.def openroad -exit -no_splash scripts/check_floorplan.tcl
	@$(call check_spares,$(SPARES_RESULTS)/final.def) > $(SPARES_RESULTS)/logs/spares_check.log 2>&1; status=$$?; \
	  grep -v "^\[INFO" $(SPARES_RESULTS)/logs/spares_check.log > $(SPARES_RESULTS)/reports/spares_check.txt; \
	  cat $(SPARES_RESULTS)/reports/spares_check.txt; exit $$status
	$(MAKE) check-scan check-vt RESULTS=$(SPARES_RESULTS) CHECK_LAYOUT=final SLVT_LIMIT_PCT=35

# A spare input taken off its tie, and a cluster taken out, each in a copy of the spare layout. A
# spare flop that a fix clocks but leaves off the chains fails the floorplan check.
spares-checks-fault: $(SPARES_RESULTS)/final.def
	@mkdir -p $(CHECKS)
	@FAULT=clocked DEF=$(SPARES_RESULTS)/final.def OUT=$(CHECKS)/spares_clocked.def timeout 300 \
	  openroad -exit -no_splash scripts/spare_damage.tcl > $(CHECKS)/spares_clocked.damage.log 2>&1 || \
	  { tail -5 $(CHECKS)/spares_clocked.damage.log; exit 1; }
	@if DEF=$(CHECKS)/spares_clocked.def openroad -exit -no_splash scripts/check_floorplan.tcl \
	    > $(CHECKS)/spares_clocked.log 2>&1; then \
	  echo "check_floorplan.tcl passed a clocked spare flop off the chains"; exit 1; fi
	@grep -q "FAIL .* scan flops lie on the chains" $(CHECKS)/spares_clocked.log || { tail -5 $(CHECKS)/spares_clocked.log; exit 1; }
	@echo "check_floorplan.tcl fails on a clocked spare flop off the chains"
	@for fault in untied gap; do \
	  FAULT=$$fault DEF=$(SPARES_RESULTS)/final.def OUT=$(CHECKS)/spares_$$fault.def timeout 300 \
	    openroad -exit -no_splash scripts/spare_damage.tcl > $(CHECKS)/spares_$$fault.damage.log 2>&1 || \
	    { tail -5 $(CHECKS)/spares_$$fault.damage.log; exit 1; }; \
	  if $(call check_spares,$(CHECKS)/spares_$$fault.def) > $(CHECKS)/spares_$$fault.log 2>&1; then \
	    echo "check_spares.tcl passed the $$fault fault"; exit 1; fi; \
	  grep -q "^FAIL" $(CHECKS)/spares_$$fault.log || { tail -5 $(CHECKS)/spares_$$fault.log; exit 1; }; \
	  echo "check_spares.tcl fails on the $$fault fault"; \
	done

# SPARE MAP
# The committed list of clusters, written from the spare layout.
spare-map: $(SPARES_RESULTS)/final.def
	$(call check_spares,$(SPARES_RESULTS)/final.def,SPARE_MAP=doc/spare_map.txt) > $(CHECKS)/spare_map.log 2>&1 || \
	  { tail -5 $(CHECKS)/spare_map.log; exit 1; }
