.PHONY: long-runs long-runs-fault flush-enable-runs g938-axi-lockstep g938-axi-lockstep-fault

# LONG RUNS
# The superblock rollover (2^19 conventional writes) and the conversion of a whole zone both ways take one
# and four million cycles, too many for the bench that CI, gate simulation and mutants repeat. They run
# here in the simulator on one thread, with the assertions of tb/ftl_bound_checks.sv bound into the design.
# A run passes only when the simulator exits 0 within LONG_TIMEOUT seconds and the last line is BENCH PASS.
SIMULATOR    ?= poppy
LONG_RUNS    := rollover full_zone
LONG_TIMEOUT ?= 1200
LONG_LOGS    := $(BUILD)/long_runs
LONG_BENCH   := tb/ftl_ref_model.sv tb/ftl_bench_pkg.sv tb/ftl_axi_dram.sv tb/ftl_be_sink.sv tb/ftl_csr_master.sv \
	tb/ftl_fe_driver.sv tb/euonymus_ftl_tb.sv tb/ftl_bound_checks.sv

LONG_ARGS_rollover  := +test=rollover +seed=21 +watchdog_ns=5000000
LONG_ARGS_full_zone := +test=full_zone +seed=22 +watchdog_ns=20000000

# $(call long_run,RUN,RTL,LOG) runs one long run on the given RTL and prints its verdict and wall time.
long_run = start=$$(date +%s); \
	if timeout $(LONG_TIMEOUT) $(SIMULATOR) sim --threads 1 --top euonymus_ftl_tb $(2) tb/models/*.v $(LONG_BENCH) \
	     $(LONG_ARGS_$(1)) > $(3) 2>&1 && tail -n 1 $(3) | grep -qx "BENCH PASS"; then \
	  echo "long run $(1): BENCH PASS in $$(( $$(date +%s) - start )) s"; \
	else \
	  grep -h "^ERROR" $(3) | head -8; tail -n 1 $(3); \
	  echo "long run $(1) failed after $$(( $$(date +%s) - start )) s (time-out $(LONG_TIMEOUT) s), see $(3)"; false; \
	fi

long-runs: $(addprefix long-run-,$(LONG_RUNS))

long-run-%:
	@mkdir -p $(LONG_LOGS)
	@$(call long_run,$*,$(RTL_FILES),$(LONG_LOGS)/$*.log)

# Each long run on a copy of the RTL with the bug of its case file, which only that run reaches.
long-runs-fault: $(addprefix long-fault-,$(LONG_RUNS))

long-fault-rollover:  LONG_CASE := alloc_rollover_early
long-fault-full_zone: LONG_CASE := reloc_full_zone_closed

long-fault-%:
	@rm -rf $(LONG_LOGS)/$*_fault
	@mkdir -p $(LONG_LOGS)/$*_fault
	@cp -r rtl $(LONG_LOGS)/$*_fault/
	@patch -s -p1 -d $(LONG_LOGS)/$*_fault < tests/cases/$(LONG_CASE).patch
	@if { $(call long_run,$*,$(addprefix $(LONG_LOGS)/$*_fault/,$(RTL_FILES)),$(LONG_LOGS)/$*_fault.log); } > /dev/null; then \
	  echo "long run $* passed tests/cases/$(LONG_CASE).patch"; exit 1; fi
	@grep -q "BENCH FAIL" $(LONG_LOGS)/$*_fault.log
	@echo "long run $* fails on tests/cases/$(LONG_CASE).patch"

# FLUSH WITH ENABLE SET
# tb/ftl_flush_enable_tb.sv sets ENABLE while a flush runs and reads back a line that was written after its
# flush step and evicted while that step's write-back was outstanding. Every revision before the flush fix
# returns the PPA from before the write (design review, L6). That is their listed miss: the run must end
# with that failure there, and pass on the flush fix and the speed grade. The control run sets ENABLE only
# after FLUSH_BUSY clears, as the interface note asks of the earlier revisions, and must pass on every
# revision.
FLUSH_ENABLE_LOGS  := $(BUILD)/flush_enable
FLUSH_ENABLE_BENCH := tb/ftl_ref_model.sv tb/ftl_bench_pkg.sv tb/ftl_axi_dram.sv tb/ftl_be_sink.sv \
	tb/ftl_csr_master.sv tb/ftl_fe_driver.sv
FLUSH_ENABLE_MISS  := FLUSH ENABLE FAIL: .*, its value from before the write
FLUSH_ENABLE_REVISIONS := release f1 f2 lp f3 g938
FLUSH_ENABLE_SOURCES_f1 = $(F1_SOURCES)/
FLUSH_ENABLE_SOURCES_f2 = $(F2_SOURCES)/
FLUSH_ENABLE_SOURCES_lp = $(LP_SOURCES)/
FLUSH_ENABLE_SOURCES_f3 = $(F3_SOURCES)/
FLUSH_ENABLE_SOURCES_g938 = $(G938_SOURCES)/

# tb/ftl_flush_stress_tb.sv sends random traffic to the set that the sweep is on, with conversions and
# resets in the middle of the flush in some runs, and checks every completion and the map DRAM. Its runs
# must pass on the flush fix and the speed grade, and its first run must find a second write of a line on
# the stepping.
FLUSH_STRESS_BENCH := $(FLUSH_ENABLE_BENCH) tb/ftl_bound_checks.sv
FLUSH_STRESS_RUNS  := 1 2,+hits_after 3,+reloc=1 4,+reloc=2 5,+reset_mid=1 6,+reset_mid=2 7,+reset_mid=3
FLUSH_STRESS_MISS  := ERROR .* second write of line .* while the first has no response.*

# $(call flush_stress_run,RTL,BENCH,ARGS,LOG) prints the run's last line and exits as the run does.
flush_stress_run = timeout 300 $(SIMULATOR) sim --threads 1 --top ftl_flush_stress_tb $(1) $(2) \
	tb/ftl_flush_stress_tb.sv $(3) > $(4) 2>&1; status=$$?; tail -n 1 $(4); \
	test $$status -eq 0 && tail -n 1 $(4) | grep -qx "FLUSH STRESS PASS"

# $(call flush_enable_run,RTL,BENCH,ARGS,LOG) prints the run's last line and exits as the run does.
flush_enable_run = timeout 120 $(SIMULATOR) sim --threads 1 --top ftl_flush_enable_tb $(1) $(2) \
	tb/ftl_flush_enable_tb.sv $(3) > $(4) 2>&1; status=$$?; tail -n 1 $(4); \
	test $$status -eq 0 && tail -n 1 $(4) | grep -qx "FLUSH ENABLE PASS"

flush-enable-runs: f1-sources f2-sources lp-sources f3-sources g938-sources
	@mkdir -p $(FLUSH_ENABLE_LOGS)
	@status=0; \
	for revision in $(FLUSH_ENABLE_REVISIONS); do \
	  case $$revision in \
	    release) sources="" ;; f1) sources="$(FLUSH_ENABLE_SOURCES_f1)" ;; f2) sources="$(FLUSH_ENABLE_SOURCES_f2)" ;; \
	    lp) sources="$(FLUSH_ENABLE_SOURCES_lp)" ;; f3) sources="$(FLUSH_ENABLE_SOURCES_f3)" ;; \
	    g938) sources="$(FLUSH_ENABLE_SOURCES_g938)" ;; esac; \
	  rtl=$$(for file in $(RTL_FILES); do printf '%s ' "$$sources$$file"; done); \
	  bench=$$(for file in $(FLUSH_ENABLE_BENCH) $(wildcard tb/models/*.v); do printf '%s ' "$$sources$$file"; done); \
	  echo "$$revision RTL, ENABLE after FLUSH_BUSY clears:"; \
	  $(call flush_enable_run,$$rtl,$$bench,+enable_after_flush,$(FLUSH_ENABLE_LOGS)/$${revision}_control.log) || \
	    { echo "FAIL the control run, see $(FLUSH_ENABLE_LOGS)/$${revision}_control.log"; status=1; }; \
	  echo "$$revision RTL, ENABLE set while the flush runs:"; \
	  if $(call flush_enable_run,$$rtl,$$bench,,$(FLUSH_ENABLE_LOGS)/$${revision}.log); then \
	    case $$revision in f3|g938) ;; *) echo "FAIL the run passed, but this revision has the listed miss L6"; status=1 ;; esac; \
	  elif [ $$revision = f3 ] || [ $$revision = g938 ]; then \
	    echo "FAIL the flush fix, see $(FLUSH_ENABLE_LOGS)/$${revision}.log"; status=1; \
	  elif tail -n 1 $(FLUSH_ENABLE_LOGS)/$${revision}.log | grep -qx "$(FLUSH_ENABLE_MISS)"; then \
	    echo "listed miss: design review L6, as expected of this revision"; \
	  else \
	    echo "FAIL the run ended otherwise than with the listed miss, see $(FLUSH_ENABLE_LOGS)/$${revision}.log"; status=1; \
	  fi; \
	  if [ $$revision = lp ]; then \
	    echo "$$revision RTL, stress run 1:"; \
	    if $(call flush_stress_run,$$rtl,$$bench $(addprefix $(LP_SOURCES)/,tb/ftl_bound_checks.sv),+seed=1,$(FLUSH_ENABLE_LOGS)/lp_stress_1.log); then \
	      echo "FAIL the run passed, but this revision has the listed miss L6"; status=1; \
	    elif grep -q "$(FLUSH_STRESS_MISS)" $(FLUSH_ENABLE_LOGS)/lp_stress_1.log; then \
	      echo "listed miss: design review L6, $$(grep -m1 "$(FLUSH_STRESS_MISS)" $(FLUSH_ENABLE_LOGS)/lp_stress_1.log)"; \
	    else echo "FAIL the run ended otherwise than with the listed miss"; status=1; fi; \
	  fi; \
	  if [ $$revision = f3 ] || [ $$revision = g938 ]; then \
	    for run in $(FLUSH_STRESS_RUNS); do \
	      args="+seed=$$(echo $$run | tr ',' ' ')"; log=$(FLUSH_ENABLE_LOGS)/$${revision}_stress_$$(echo $$run | cut -d, -f1).log; \
	      echo "$$revision RTL, stress run $$args:"; \
	      $(call flush_stress_run,$$rtl,$$bench $${sources}tb/ftl_bound_checks.sv,$$args,$$log) || \
	        { echo "FAIL see $$log"; status=1; }; \
	    done; \
	  fi; \
	done; exit $$status

# AXI MANAGER OF THE SPEED GRADE IN LOCK STEP
# scripts/axi_lockstep_tb.sv runs the grade's AXI manager beside the flush fix's on the same random
# beats, stray ones and resets among them, and compares every output in every cycle. The grade flags
# a stray beat one cycle later, and its register file reads ERROR.STRAY as before.
LOCKSTEP_LOGS  := $(BUILD)/lockstep
LOCKSTEP_SEEDS := 1 2 3 4

# $(call lockstep_run,AXI MANAGER,ARGS,LOG) prints the run's last line and exits as the run does.
lockstep_run = timeout 300 $(SIMULATOR) sim --threads 1 --top axi_lockstep_tb $(G938_SOURCES)/rtl/ftl_pkg.sv \
	$(G938_SOURCES)/rtl/ftl_clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.v $(LOCKSTEP_LOGS)/released_axi.sv $(1) \
	scripts/axi_lockstep_tb.sv $(2) > $(3) 2>&1; status=$$?; tail -n 1 $(3); \
	test $$status -eq 0 && tail -n 1 $(3) | grep -qx "LOCKSTEP PASS"

$(LOCKSTEP_LOGS)/released_axi.sv: f3-sources
	@mkdir -p $(LOCKSTEP_LOGS)
	sed 's/^module ftl_axi$$/module ftl_axi_released/' $(F3_SOURCES)/rtl/ftl_axi.sv > $@

g938-axi-lockstep: g938-sources $(LOCKSTEP_LOGS)/released_axi.sv
	@status=0; \
	for seed in $(LOCKSTEP_SEEDS); do \
	  echo "grade's AXI manager against the flush fix's, seed $$seed:"; \
	  $(call lockstep_run,$(G938_SOURCES)/rtl/ftl_axi.sv,+seed=$$seed,$(LOCKSTEP_LOGS)/seed_$$seed.log) || \
	    { echo "FAIL see $(LOCKSTEP_LOGS)/seed_$$seed.log"; status=1; }; \
	done; exit $$status

# An AXI manager whose idle output falls for a stray beat fails the comparison.
g938-axi-lockstep-fault: g938-sources $(LOCKSTEP_LOGS)/released_axi.sv
	@rm -rf $(LOCKSTEP_LOGS)/idle_on_stray && mkdir -p $(LOCKSTEP_LOGS)/idle_on_stray
	@cp -r $(G938_SOURCES)/rtl $(LOCKSTEP_LOGS)/idle_on_stray/
	@patch -s -p1 -d $(LOCKSTEP_LOGS)/idle_on_stray < tests/cases/lockstep_idle_on_stray.patch
	@if $(call lockstep_run,$(LOCKSTEP_LOGS)/idle_on_stray/rtl/ftl_axi.sv,+seed=1,$(LOCKSTEP_LOGS)/idle_on_stray.log); then \
	  echo "axi_lockstep_tb.sv passed tests/cases/lockstep_idle_on_stray.patch"; exit 1; fi
	@grep -q "outputs differ" $(LOCKSTEP_LOGS)/idle_on_stray.log || { tail -5 $(LOCKSTEP_LOGS)/idle_on_stray.log; exit 1; }
	@echo "axi_lockstep_tb.sv fails on tests/cases/lockstep_idle_on_stray.patch"
