.PHONY: eco eco-start eco-round1 eco-final eco-gds eco-checks check-eco-config check-eco-fault

# TIMING ECO TO 832 MHZ
# The 832 MHz revision is the routed 800 MHz layout after the rounds of eco/, each a script on a copy of
# the database before it. It builds into a results folder of its own beside the 800 MHz one, so the
# stages below set RESULTS for their own commands only and not for the 800 MHz stages they wait for.
ECO_START     := $(RESULTS)
ECO_RESULTS   := $(BUILD)/$(TOP)_832
ECO_SETTINGS  := constraints/func_832.sdc $(ROUTE_SETTINGS)

# Each round may change at most this share of the start's instances, counting every kind of change.
ECO_LIMIT_PCT := 3

eco-start eco-round1 eco-final eco-gds: private RESULTS := $(ECO_RESULTS)

# START
# The routed 800 MHz database and its parasitics, keyed by the stage that wrote them.
eco-start: final
	$(call stage,0_start.odb,,$(ECO_START)/keys/11_final.odb,\
	  cp $(ECO_START)/11_final.odb $(RESULTS)/0_start.odb && cp $(ECO_START)/final.spef $(RESULTS)/0_start.spef)

# ROUNDS
# A round reruns when its script, the settings or the database before it change. The instances that it
# changed are then counted against the start and held to 3% of them, with no new register.
eco-round1: eco-start
	$(call stage,1_round1.odb,0_start.odb,eco/round1.tcl $(ECO_SETTINGS),\
	  $(call layout,round1,eco/round1.tcl,$(ROUTE_THREADS)))
	@cat $(RESULTS)/reports/round1_figures.txt
	$(call stage,reports/round1_changes.txt,1_round1.odb,scripts/eco_changes.tcl,\
	  tclsh scripts/eco_changes.tcl $(ECO_START)/final.def $(RESULTS)/round1.def $(ECO_LIMIT_PCT) \
	    > $(RESULTS)/reports/round1_changes.txt || { cat $(RESULTS)/reports/round1_changes.txt; exit 1; })
	@cat $(RESULTS)/reports/round1_changes.txt

# FINAL VIEWS
# The last round's database, DEF, netlist and parasitics are the revision's final ones.
eco-final: eco-round1
	$(call stage,final.odb,1_round1.odb,eco/eco.mk,\
	  cp $(RESULTS)/1_round1.odb $(RESULTS)/final.odb && cp $(RESULTS)/round1.def $(RESULTS)/final.def && \
	  cp $(RESULTS)/round1.v $(RESULTS)/final.v && cp $(RESULTS)/round1.spef $(RESULTS)/final.spef)

$(ECO_RESULTS)/final.def: eco-final ;

eco-gds: eco-final
	$(call stage,final.gds,final.odb,flow/gds.py,\
	  klayout -zz -r flow/gds.py -rd lyt=$(PLATFORM)/KLayout/asap7.lyt -rd "lefs=$(GDS_LEFS)" \
	    -rd def_file=$(RESULTS)/final.def -rd "cell_gds=$(CELL_GDS)" -rd macro_prefix=fakeram \
	    -rd gds_file=$(RESULTS)/final.gds > $(RESULTS)/logs/gds.log 2>&1 || { tail -20 $(RESULTS)/logs/gds.log; exit 1; })

eco: eco-gds eco-equivalence

# OWN CHECKS OF THE REVISION
# Floorplan and reset are those of the 800 MHz layout. The chains must still shift through the new
# buffers, and the SLVT share may rise to the specification's 35%.
eco-checks: $(ECO_RESULTS)/final.def check-eco-config
	$(MAKE) check-scan check-vt RESULTS=$(ECO_RESULTS) CHECK_LAYOUT=final SLVT_LIMIT_PCT=35

# The revision's sign-off configuration and design description are copies of the 800 MHz ones, which
# must follow every later change of those.
ECO_CONFIG := signoff/$(TOP).toml signoff/$(TOP)_832.toml design.json eco/design.json

# The functional ECO's configuration follows the 832 MHz one in the same way, apart from its patched
# sources and the bench runs that the patch adds, and the spare layout, the metal fix and the
# low-power stepping follow it.
check-eco-config:
	python3 scripts/check_eco_config.py $(ECO_CONFIG)
	python3 scripts/check_eco_config.py signoff/$(TOP)_832.toml signoff/$(TOP)_832_f1.toml eco/design.json \
	  eco/design_f1.json sources
	python3 scripts/check_eco_config.py signoff/$(TOP)_832_f1.toml signoff/$(TOP)_832_f1_spares.toml eco/design_f1.json \
	  eco/design_f1.json sources
	python3 scripts/check_eco_config.py signoff/$(TOP)_832_f1.toml signoff/$(TOP)_832_f2.toml eco/design_f1.json \
	  eco/design_f2.json sources
	python3 scripts/check_eco_config.py signoff/$(TOP)_832_f2.toml signoff/$(TOP)_832_lp.toml eco/design_f2.json \
	  eco/design_lp.json sources

# A round that changes more than 3% of the instances, one that adds a register, and a configuration
# that has lost its first crossing.
check-eco-fault:
	@mkdir -p $(CHECKS)
	@for case in eco_over eco_flop; do \
	  if tclsh scripts/eco_changes.tcl tests/cases/eco_start.def tests/cases/$$case.def $(ECO_LIMIT_PCT) \
	      > $(CHECKS)/$$case.log 2>&1; then \
	    echo "scripts/eco_changes.tcl passed tests/cases/$$case.def"; exit 1; fi; \
	  grep -q "^FAIL" $(CHECKS)/$$case.log || { cat $(CHECKS)/$$case.log; exit 1; }; \
	  echo "scripts/eco_changes.tcl fails on tests/cases/$$case.def"; \
	done
	@awk '/^\[\[crossing\]\]/ && !done { skip = 1; done = 1 } skip && /^$$/ { skip = 0; next } !skip' \
	  signoff/$(TOP)_832.toml > $(CHECKS)/eco_config_drift.toml
	@if python3 scripts/check_eco_config.py signoff/$(TOP).toml $(CHECKS)/eco_config_drift.toml design.json eco/design.json \
	    > $(CHECKS)/eco_config_drift.log 2>&1; then \
	  echo "scripts/check_eco_config.py passed a configuration without its first crossing"; exit 1; fi
	@grep -q "^FAIL.*crossing" $(CHECKS)/eco_config_drift.log || { cat $(CHECKS)/eco_config_drift.log; exit 1; }
	@echo "scripts/check_eco_config.py fails on a configuration without its first crossing"
