.PHONY: eco-equivalence eco-equivalence-round1 f1-equivalence spares-equivalence f2-equivalence lp-equivalence f3-equivalence g938-equivalence \
	lp-function-proof lp-function-proof-fault

# ECO EQUIVALENCE
# Each round's netlist is proved against the routed 800 MHz netlist, register by register and with both
# clock gates and scan chains as cells, so scan_en stays free and the shift mode is proved too. Unknown
# values of the golden are strict, and only exit code 0 passes.
ECO_PROOF_JOB = "input_paths: ['in/golden.v', 'in/round.v']" "verilog_design1_top: '$(TOP)'" \
	"verilog_design2_top: '$(TOP)'" "liberty_files: [$(subst $(space),$(comma) ,$(strip $(PROOF_LIBS)))]" \
	"registers: paired" "clock: ['clk', 'reg_clk']" "clock_gates: as_cells" "threads: $(THREADS)" \
	"budget_wall_s: 1200" "report_json: 'report.json'" "log_file: 'eqcheck.log'"

# $(call eco_proof,ROUND) in the revision's results folder, with the inputs one level down.
eco_proof = rm -rf $(ECO_RESULTS)/eqcheck_$(1) && mkdir -p $(ECO_RESULTS)/eqcheck_$(1)/in && \
	cp $(ECO_START)/final.v $(ECO_RESULTS)/eqcheck_$(1)/in/golden.v && \
	cp $(ECO_RESULTS)/$(1).v $(ECO_RESULTS)/eqcheck_$(1)/in/round.v && \
	printf '%s\n' $(ECO_PROOF_JOB) > $(ECO_RESULTS)/eqcheck_$(1)/job.yaml && \
	( cd $$(realpath $(ECO_RESULTS)/eqcheck_$(1)) && $(EQUIVALENCE) --config job.yaml > /dev/null 2>&1 ) || \
	  { tail -20 $(ECO_RESULTS)/eqcheck_$(1)/eqcheck.log; exit 1; }

eco-equivalence-round1: private RESULTS := $(ECO_RESULTS)
eco-equivalence-round1: eco-round1
	$(call stage,reports/round1_equivalence.txt,1_round1.odb,tools/eco_equivalence.mk,\
	  $(call eco_proof,round1) && grep -o "Verdict: [A-Z_]* (exit [0-9]*)" $(ECO_RESULTS)/eqcheck_round1/eqcheck.log \
	    > $(ECO_RESULTS)/reports/round1_equivalence.txt)
	@cat $(ECO_RESULTS)/reports/round1_equivalence.txt

eco-equivalence: eco-equivalence-round1

# FUNCTIONAL ECO EQUIVALENCE
# The patched layout's netlist is proved against the synthesis of the patched RTL, register by register.
# That synthesis has no scan, so scan_en is held low and both copies go without the scan outputs.
F1_PROOF_JOB = "input_paths: ['in/golden.v', 'in/net.v']" "verilog_design1_top: '$(TOP)'" \
	"verilog_design2_top: '$(TOP)'" "liberty_files: [$(subst $(space),$(comma) ,$(strip $(PROOF_LIBS)))]" \
	"registers: paired" "clock: ['clk', 'reg_clk']" "control_rule: off" "constants: {scan_en: 0}" \
	"clock_gates: as_cells" "threads: $(THREADS)" "budget_wall_s: 1200" "report_json: 'report.json'" "log_file: 'eqcheck.log'"
F1_PROOF = $(F1_RESULTS)/eqcheck

f1-equivalence: private RESULTS := $(F1_RESULTS)
f1-equivalence: f1-final
	$(call stage,reports/function_equivalence.txt,final.odb,tools/eco_equivalence.mk tools/eqcheck_netlist.tcl,\
	  rm -rf $(F1_PROOF) && mkdir -p $(F1_PROOF)/in && \
	  INPUT=1_synth.v NETLIST=$(abspath $(F1_PROOF))/in/golden.v $(call layout,eqcheck_golden,tools/eqcheck_netlist.tcl) && \
	  INPUT=final.odb NETLIST=$(abspath $(F1_PROOF))/in/net.v $(call layout,eqcheck_netlist,tools/eqcheck_netlist.tcl) && \
	  printf '%s\n' $(F1_PROOF_JOB) > $(F1_PROOF)/job.yaml && \
	  ( cd $$(realpath $(F1_PROOF)) && $(EQUIVALENCE) --config job.yaml > /dev/null 2>&1 ) || \
	    { tail -20 $(F1_PROOF)/eqcheck.log; exit 1; } && \
	  grep -o "Verdict: [A-Z_]* (exit [0-9]*)" $(F1_PROOF)/eqcheck.log > $(RESULTS)/reports/function_equivalence.txt)
	@cat $(F1_RESULTS)/reports/function_equivalence.txt

# SPARE CELLS
# The spare layout's netlist is proved against the synthesis of the patched RTL, as the revision with
# the ID check is. Spares drive nothing, so they are no part of any compared cone.
SPARES_PROOF = $(SPARES_RESULTS)/eqcheck

spares-equivalence: private RESULTS := $(SPARES_RESULTS)
spares-equivalence: spares-final
	$(call stage,reports/spares_equivalence.txt,final.odb,tools/eco_equivalence.mk tools/eqcheck_netlist.tcl,\
	  rm -rf $(SPARES_PROOF) && mkdir -p $(SPARES_PROOF)/in && \
	  RESULTS=$(abspath $(F1_RESULTS)) INPUT=1_synth.v NETLIST=$(abspath $(SPARES_PROOF))/in/golden.v \
	    $(LAYOUT) -exit -no_splash -threads $(THREADS) -log $(RESULTS)/logs/eqcheck_golden.log tools/eqcheck_netlist.tcl > /dev/null && \
	  INPUT=final.odb NETLIST=$(abspath $(SPARES_PROOF))/in/net.v $(call layout,eqcheck_netlist,tools/eqcheck_netlist.tcl) && \
	  printf '%s\n' $(F1_PROOF_JOB) > $(SPARES_PROOF)/job.yaml && \
	  ( cd $$(realpath $(SPARES_PROOF)) && $(EQUIVALENCE) --config job.yaml > /dev/null 2>&1 ) || \
	    { tail -20 $(SPARES_PROOF)/eqcheck.log; exit 1; } && \
	  grep -o "Verdict: [A-Z_]* (exit [0-9]*)" $(SPARES_PROOF)/eqcheck.log > $(RESULTS)/reports/spares_equivalence.txt)
	@cat $(SPARES_RESULTS)/reports/spares_equivalence.txt

# METAL-ONLY ECO
# The metal fix's netlist is proved against the synthesis of its own patched RTL.
F2_PROOF = $(F2_RESULTS)/eqcheck

f2-equivalence: private RESULTS := $(F2_RESULTS)
f2-equivalence: f2-final
	$(call stage,reports/metal_equivalence.txt,final.odb,tools/eco_equivalence.mk tools/eqcheck_netlist.tcl,\
	  rm -rf $(F2_PROOF) && mkdir -p $(F2_PROOF)/in && \
	  INPUT=1_synth.v NETLIST=$(abspath $(F2_PROOF))/in/golden.v $(call layout,eqcheck_golden,tools/eqcheck_netlist.tcl) && \
	  INPUT=final.odb NETLIST=$(abspath $(F2_PROOF))/in/net.v $(call layout,eqcheck_netlist,tools/eqcheck_netlist.tcl) && \
	  printf '%s\n' $(F1_PROOF_JOB) > $(F2_PROOF)/job.yaml && \
	  ( cd $$(realpath $(F2_PROOF)) && $(EQUIVALENCE) --config job.yaml > /dev/null 2>&1 ) || \
	    { tail -20 $(F2_PROOF)/eqcheck.log; exit 1; } && \
	  grep -o "Verdict: [A-Z_]* (exit [0-9]*)" $(F2_PROOF)/eqcheck.log > $(RESULTS)/reports/metal_equivalence.txt)
	@cat $(F2_RESULTS)/reports/metal_equivalence.txt

# LOW-POWER STEPPING
# The stepping's final netlist, spares included, is proved against its own RTL, as the placed netlist
# of the 800 MHz revision is in CI, with the hints of its own synthesis.
LP_PROOF = $(LP_RESULTS)/eqcheck

lp-equivalence: private RESULTS := $(LP_RESULTS)
lp-equivalence: lp-eco
	$(call stage,reports/lp_equivalence.txt,final.odb,tools/eco_equivalence.mk tools/eqcheck.yaml tools/eqcheck_netlist.tcl,\
	  rm -rf $(LP_PROOF) && mkdir -p $(LP_PROOF)/in && \
	  $(SYNTHESIS) ref --top $(TOP) $(addprefix --lib ,$(PROOF_LIBS)) --remove-port scan_out \
	    -o $(LP_PROOF)/in/ref.v --findings $(LP_PROOF)/in/ref.findings $(LP_RTL) > $(RESULTS)/logs/reference.log 2>&1 && \
	  INPUT=final.odb NETLIST=$(abspath $(LP_PROOF))/in/net.v $(call layout,eqcheck_netlist,tools/eqcheck_netlist.tcl) && \
	  cp -r $(LP_FLOW)/synth_hints $(LP_PROOF)/in/hints && \
	  sed -e "s|TOP|$(TOP)|; s|THREADS|$(THREADS)|; s|LIBERTY|$(subst $(space),$(comma) ,$(strip $(PROOF_LIBS)))|" \
	    tools/eqcheck.yaml > $(LP_PROOF)/job.yaml && \
	  ( cd $$(realpath $(LP_PROOF)) && $(EQUIVALENCE) --config job.yaml > /dev/null 2>&1 ) || \
	    { tail -20 $(LP_PROOF)/eqcheck.log; exit 1; } && \
	  grep -o "Verdict: [A-Z_]* (exit [0-9]*)" $(LP_PROOF)/eqcheck.log > $(RESULTS)/reports/lp_equivalence.txt)
	@cat $(LP_RESULTS)/reports/lp_equivalence.txt

# FLUSH FIX
# The flush fix's netlist, spares included, is proved against its own patched RTL in the same way, with
# the hints of the patched RTL's synthesis.
F3_PROOF = $(F3_RESULTS)/eqcheck

f3-equivalence: private RESULTS := $(F3_RESULTS)
f3-equivalence: f3-final
	$(call stage,reports/f3_equivalence.txt,final.odb,tools/eco_equivalence.mk tools/eqcheck.yaml tools/eqcheck_netlist.tcl,\
	  rm -rf $(F3_PROOF) && mkdir -p $(F3_PROOF)/in && \
	  $(SYNTHESIS) ref --top $(TOP) $(addprefix --lib ,$(PROOF_LIBS)) --remove-port scan_out \
	    -o $(F3_PROOF)/in/ref.v --findings $(F3_PROOF)/in/ref.findings $(F3_RTL) > $(RESULTS)/logs/reference.log 2>&1 && \
	  INPUT=final.odb NETLIST=$(abspath $(F3_PROOF))/in/net.v $(call layout,eqcheck_netlist,tools/eqcheck_netlist.tcl) && \
	  cp -r $(F3_RESULTS)/synth_hints $(F3_PROOF)/in/hints && \
	  sed -e "s|TOP|$(TOP)|; s|THREADS|$(THREADS)|; s|LIBERTY|$(subst $(space),$(comma) ,$(strip $(PROOF_LIBS)))|" \
	    tools/eqcheck.yaml > $(F3_PROOF)/job.yaml && \
	  ( cd $$(realpath $(F3_PROOF)) && $(EQUIVALENCE) --config job.yaml > /dev/null 2>&1 ) || \
	    { tail -20 $(F3_PROOF)/eqcheck.log; exit 1; } && \
	  grep -o "Verdict: [A-Z_]* (exit [0-9]*)" $(F3_PROOF)/eqcheck.log > $(RESULTS)/reports/f3_equivalence.txt)
	@cat $(F3_RESULTS)/reports/f3_equivalence.txt

# SPEED GRADE
# The grade's final netlist, spares included, is proved against its own patched RTL in the same way,
# with the hints of its own synthesis.
G938_PROOF = $(G938_RESULTS)/eqcheck

g938-equivalence: private RESULTS := $(G938_RESULTS)
g938-equivalence: g938-eco
	$(call stage,reports/g938_equivalence.txt,final.odb,tools/eco_equivalence.mk tools/eqcheck.yaml tools/eqcheck_netlist.tcl,\
	  rm -rf $(G938_PROOF) && mkdir -p $(G938_PROOF)/in && \
	  $(SYNTHESIS) ref --top $(TOP) $(addprefix --lib ,$(PROOF_LIBS)) --remove-port scan_out \
	    -o $(G938_PROOF)/in/ref.v --findings $(G938_PROOF)/in/ref.findings $(G938_RTL) > $(RESULTS)/logs/reference.log 2>&1 && \
	  INPUT=final.odb NETLIST=$(abspath $(G938_PROOF))/in/net.v $(call layout,eqcheck_netlist,tools/eqcheck_netlist.tcl) && \
	  cp -r $(G938_FLOW)/synth_hints $(G938_PROOF)/in/hints && \
	  sed -e "s|TOP|$(TOP)|; s|THREADS|$(THREADS)|; s|LIBERTY|$(subst $(space),$(comma) ,$(strip $(PROOF_LIBS)))|" \
	    tools/eqcheck.yaml > $(G938_PROOF)/job.yaml && \
	  ( cd $$(realpath $(G938_PROOF)) && $(EQUIVALENCE) --config job.yaml > /dev/null 2>&1 ) || \
	    { tail -20 $(G938_PROOF)/eqcheck.log; exit 1; } && \
	  grep -o "Verdict: [A-Z_]* (exit [0-9]*)" $(G938_PROOF)/eqcheck.log > $(RESULTS)/reports/g938_equivalence.txt)
	@cat $(G938_RESULTS)/reports/g938_equivalence.txt

# FUNCTION OF THE POWER PATCH
# The metal fix's RTL (golden) and the stepping's RTL with every SRAM wrapper taken back to the metal
# fix's, which is each macro's gate taken as its enable ce (candidate), are synthesized without inferred
# clock gates and proved equal register by register, with each explicit clock gate of the candidate
# taken as the enable of its flip-flops and scan_en held at 0. A register's cell type in its name
# follows its reset and enable, which the register gates change, so both netlists drop it. The gates'
# write decode reads the crossing's held address, write flag and data, which are read only while the
# handshake says that they are stable (Euonymus-FTL specification, Reset synchronizers): the proof takes
# those registers as quasi-static. scripts/gate_proof.sh proves the macro gates themselves. An answer other
# than exit 0 fails; LP_PROOF_PATCH applies a patch to the candidate's sources, for the bad input.
LP_FUNCTION_PROOF = $(LP_RESULTS)/function_proof$(if $(LP_PROOF_PATCH),_fault)
LP_PROOF_PATCH ?=
LP_QUASI_STATIC = 'u_csr_cdc.addr_hold', 'u_csr_cdc.write_hold', 'u_csr_cdc.wdata_hold'
LP_FUNCTION_JOB = "input_paths: ['in/golden.v', 'in/candidate.v']" "verilog_design1_top: '$(TOP)'" \
	"verilog_design2_top: '$(TOP)'" "liberty_files: [$(subst $(space),$(comma) ,$(strip $(PROOF_LIBS)))]" \
	"registers: paired" "constants: {scan_en: 0}" "clock: ['clk', 'reg_clk']" "clock_gates: as_enables" \
	"quasi_static: [$(LP_QUASI_STATIC)]" \
	"threads: $(THREADS)" "budget_wall_s: 1200" "report_json: 'report.json'" "log_file: 'eqcheck.log'"

lp-function-proof: lp-sources f2-sources
	rm -rf $(LP_FUNCTION_PROOF) && mkdir -p $(LP_FUNCTION_PROOF)/in
	mkdir -p $(LP_FUNCTION_PROOF)/golden/logs $(LP_FUNCTION_PROOF)/candidate/logs $(LP_FUNCTION_PROOF)/candidate/rtl
	cp $(LP_RTL) $(LP_FUNCTION_PROOF)/candidate/rtl/ && cp $(F2_SOURCES)/rtl/ftl_sram_*.sv $(LP_FUNCTION_PROOF)/candidate/rtl/
	$(if $(LP_PROOF_PATCH),patch -s -p1 -d $(LP_FUNCTION_PROOF)/candidate < $(LP_PROOF_PATCH))
	TOP=$(TOP) $(SYNTHESIS) tools/synth_proof.tcl $(abspath $(LP_FUNCTION_PROOF))/golden $(THREADS) \
	  $(addprefix $(F2_SOURCES)/,$(RTL_FILES)) > $(LP_FUNCTION_PROOF)/golden/logs/synth.log 2>&1 || \
	  { tail -20 $(LP_FUNCTION_PROOF)/golden/logs/synth.log; exit 1; }
	TOP=$(TOP) $(SYNTHESIS) tools/synth_proof.tcl $(abspath $(LP_FUNCTION_PROOF))/candidate $(THREADS) \
	  $(addprefix $(LP_FUNCTION_PROOF)/candidate/,$(RTL_FILES)) > $(LP_FUNCTION_PROOF)/candidate/logs/synth.log 2>&1 || \
	  { tail -20 $(LP_FUNCTION_PROOF)/candidate/logs/synth.log; exit 1; }
	for netlist in golden candidate; do \
	  sed -E 's/\$$_[A-Z0-9]+_[A-Z0-9]*_? / /g' $(LP_FUNCTION_PROOF)/$$netlist/1_synth.v > $(LP_FUNCTION_PROOF)/in/$$netlist.v || exit 1; \
	done
	printf '%s\n' $(LP_FUNCTION_JOB) > $(LP_FUNCTION_PROOF)/job.yaml
	( cd $$(realpath $(LP_FUNCTION_PROOF)) && $(EQUIVALENCE) --config job.yaml > /dev/null 2>&1 ) || \
	  { grep "diagnosis: \|Verdict" $(LP_FUNCTION_PROOF)/eqcheck.log | cut -c1-240; exit 1; }
	@grep -o "Verdict: [A-Z_]* (exit [0-9]*)" $(LP_FUNCTION_PROOF)/eqcheck.log

# A gate that opens on the wrong register write fails the proof.
lp-function-proof-fault:
	@mkdir -p $(CHECKS)
	@if $(MAKE) -s lp-function-proof LP_PROOF_PATCH=tests/cases/function_proof_gate_enable.patch \
	    > $(CHECKS)/function_proof_fault.log 2>&1; then \
	  echo "the function proof passed tests/cases/function_proof_gate_enable.patch"; exit 1; fi
	@grep -q "Verdict: NOT-EQUIVALENT" $(LP_RESULTS)/function_proof_fault/eqcheck.log || \
	  { tail -5 $(CHECKS)/function_proof_fault.log; exit 1; }
	@echo "the function proof fails on tests/cases/function_proof_gate_enable.patch:" \
	  "$$(grep -o 'Verdict: [A-Z-]* (exit [0-9]*)' $(LP_RESULTS)/function_proof_fault/eqcheck.log)"
