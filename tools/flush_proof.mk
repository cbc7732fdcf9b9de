.PHONY: flush-proof flush-proof-fault

# FLUSH FIX OUTSIDE A FLUSH
# The stepping's RTL (golden) and the flush fix's RTL (candidate) are proved equal with no flush ever
# started. Both copies get the flush start tied low where the register file drives it, and the golden
# gets the fix's ID value. The map cache's op registers can still hold a flush step in a state that no
# reset reaches, and a register-by-register proof starts from any state, so the tag word that the flush
# step reads is tied low in both copies too. Nothing else reads it, so the proof shows that the fix
# changes nothing but what a flush step writes. A proof from reset with free registers gave no answer.
# Both copies are synthesized without inferred clock gates and proved register by register with scan_en
# held at 0. An answer other than exit 0 fails. FLUSH_PROOF_PATCH applies a patch to the candidate, for
# the bad input.
FLUSH_PROOF_PATCH ?=
FLUSH_PROOF = $(F3_RESULTS)/flush_proof$(if $(FLUSH_PROOF_PATCH),_fault)
FLUSH_PROOF_JOB = "input_paths: ['in/golden.v', 'in/candidate.v']" "verilog_design1_top: '$(TOP)'" \
	"verilog_design2_top: '$(TOP)'" "liberty_files: [$(subst $(space),$(comma) ,$(strip $(PROOF_LIBS)))]" \
	"registers: paired" "constants: {scan_en: 0}" "clock: ['clk', 'reg_clk']" "clock_gates: as_cells" \
	"threads: $(THREADS)" "budget_wall_s: 1200" "report_json: 'report.json'" "log_file: 'eqcheck.log'"

flush-proof: lp-sources f3-sources
	rm -rf $(FLUSH_PROOF) && mkdir -p $(FLUSH_PROOF)/in $(FLUSH_PROOF)/golden/logs $(FLUSH_PROOF)/candidate/logs
	cp -r $(LP_SOURCES)/rtl $(FLUSH_PROOF)/golden/ && cp -r $(F3_SOURCES)/rtl $(FLUSH_PROOF)/candidate/
	$(if $(FLUSH_PROOF_PATCH),patch -s -p1 -d $(FLUSH_PROOF)/candidate < $(FLUSH_PROOF_PATCH))

# flush held off, one ID
	sed -i "s/32'h4654_4C02;/32'h4654_4C03;/" $(FLUSH_PROOF)/golden/rtl/ftl_csr.sv
	grep -q "ID_VALUE *= 32'h4654_4C03;" $(FLUSH_PROOF)/golden/rtl/ftl_csr.sv || \
	  { echo "the golden's ID is not the flush fix's"; exit 1; }
	for design in golden candidate; do \
	  sed -i "s/^\( *flush_start *<=\) write_ctrl .*;/\1 1'b0;/" $(FLUSH_PROOF)/$$design/rtl/ftl_csr.sv && \
	  sed -i "s/^\( *assign flush_tag *=\) way_tag\[flush_way\];/\1 '0;/" $(FLUSH_PROOF)/$$design/rtl/ftl_map_cache.sv && \
	  test $$(grep -c "flush_start *<= 1'b0;" $(FLUSH_PROOF)/$$design/rtl/ftl_csr.sv) -eq 2 && \
	  grep -q "assign flush_tag *= '0;" $(FLUSH_PROOF)/$$design/rtl/ftl_map_cache.sv || \
	  { echo "no flush start or flush tag to tie in the $$design"; exit 1; }; \
	done

	for design in golden candidate; do \
	  TOP=$(TOP) $(SYNTHESIS) tools/synth_proof.tcl $(abspath $(FLUSH_PROOF))/$$design $(THREADS) \
	    $(addprefix $(FLUSH_PROOF)/$$design/,$(RTL_FILES)) > $(FLUSH_PROOF)/$$design/logs/synth.log 2>&1 || \
	    { tail -20 $(FLUSH_PROOF)/$$design/logs/synth.log; exit 1; }; \
	  sed -E 's/\$$_[A-Z0-9]+_[A-Z0-9]*_? / /g' $(FLUSH_PROOF)/$$design/1_synth.v > $(FLUSH_PROOF)/in/$$design.v || exit 1; \
	done

	printf '%s\n' $(FLUSH_PROOF_JOB) > $(FLUSH_PROOF)/job.yaml
	( cd $$(realpath $(FLUSH_PROOF)) && $(EQUIVALENCE) --config job.yaml > /dev/null 2>&1 ) || \
	  { grep "diagnosis: \|Verdict" $(FLUSH_PROOF)/eqcheck.log | cut -c1-240; exit 1; }
	@grep -o "Verdict: [A-Z_]* (exit [0-9]*)" $(FLUSH_PROOF)/eqcheck.log

# A fill that leaves its line dirty fails the proof.
flush-proof-fault:
	@mkdir -p $(CHECKS)
	@if $(MAKE) -s flush-proof FLUSH_PROOF_PATCH=tests/cases/flush_proof_fill_dirty.patch \
	    > $(CHECKS)/flush_proof_fault.log 2>&1; then \
	  echo "the flush proof passed tests/cases/flush_proof_fill_dirty.patch"; exit 1; fi
	@grep -q "Verdict: NOT-EQUIVALENT" $(F3_RESULTS)/flush_proof_fault/eqcheck.log || \
	  { tail -5 $(CHECKS)/flush_proof_fault.log; exit 1; }
	@echo "the flush proof fails on tests/cases/flush_proof_fill_dirty.patch:" \
	  "$$(grep -o 'Verdict: [A-Z-]* (exit [0-9]*)' $(F3_RESULTS)/flush_proof_fault/eqcheck.log)"
