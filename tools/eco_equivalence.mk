.PHONY: eco-equivalence eco-equivalence-round1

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
