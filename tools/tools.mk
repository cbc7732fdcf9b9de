# SYNTHESIS, LAYOUT, SIMULATION AND EQUIVALENCE TOOLS
SYNTHESIS   := gatesyn
LAYOUT      := laypnr
EQUIVALENCE := eqcheck

RESULTS   := $(BUILD)/$(TOP)
RTL_FILES := rtl/ftl_pkg.sv $(filter-out rtl/ftl_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Every stage key holds the tool versions, so that a new tool reruns the flow.
TOOL_VERSIONS := $(shell $(SYNTHESIS) --version 2>&1 | tail -1; $(LAYOUT) -version 2>&1 | tail -1)

# A layout stage: $(call layout,LOG,SCRIPT[,THREADS]) with MODE and other words in the environment before it.
layout = RESULTS=$(abspath $(RESULTS)) $(LAYOUT) -exit -no_splash -threads $(or $(3),$(THREADS)) \
	-log $(RESULTS)/logs/$(1).log $(2) > /dev/null || { tail -20 $(RESULTS)/logs/$(1).log; exit 1; }

space := $(subst ,, )
comma := ,

.PHONY: synth equivalence

# SYNTHESIS
# $(call synthesize,RESULTS,RTL FILES) runs the synthesis script on the given sources into a results folder.
synthesize = $(SYNTHESIS) tools/synth.tcl $(abspath $(1)) $(THREADS) $(2) > $(1)/logs/synth.log 2>&1 || \
	{ tail -20 $(1)/logs/synth.log; exit 1; }

# $(call synth_summary,RESULTS) prints the synthesis log's lines on size and timing, and on registers
# that it removed.
synth_summary = grep -h "\[FLOW-040\]\|\[SEQ-011\]" $(1)/logs/synth.log | cut -c1-160

synth:
	$(call stage,1_synth.v,,tools/synth.tcl constraints/func.sdc constraints/common.sdc $(RTL_FILES),\
	  $(call synthesize,$(RESULTS),$(RTL_FILES)))
	@grep -h "\[FLOW-040\]" $(RESULTS)/logs/synth.log | cut -c1-160

# EQUIVALENCE
# The proof compares the placed netlist with the RTL, in a real folder with its inputs one level down.
LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
PROOF_LIBS := $(foreach flavour,LVT SLVT,$(LIBERTY)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
	$(LIBERTY)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz $(LIBERTY)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
	$(LIBERTY)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz $(LIBERTY)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz) \
	$(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram7_2048x39,$(LIBERTY)/$(macro).lib)
PROOF := $(RESULTS)/eqcheck

equivalence: place
	$(call stage,eqcheck/report.json,7_detail_place.odb,tools/eqcheck.yaml tools/eqcheck_netlist.tcl $(RTL_FILES),\
	  rm -rf $(PROOF) && mkdir -p $(PROOF)/in && \
	  $(SYNTHESIS) ref --top $(TOP) $(addprefix --lib ,$(PROOF_LIBS)) --remove-port scan_out \
	    -o $(PROOF)/in/ref.v --findings $(PROOF)/in/ref.findings $(RTL_FILES) > $(RESULTS)/logs/reference.log 2>&1 && \
	  NETLIST=$(abspath $(PROOF))/in/net.v $(call layout,eqcheck_netlist,tools/eqcheck_netlist.tcl) && \
	  cp -r $(RESULTS)/synth_hints $(PROOF)/in/hints && \
	  sed -e "s|TOP|$(TOP)|; s|THREADS|$(THREADS)|; s|LIBERTY|$(subst $(space),$(comma) ,$(strip $(PROOF_LIBS)))|" \
	    tools/eqcheck.yaml > $(PROOF)/job.yaml && \
	  ( cd $$(realpath $(PROOF)) && $(EQUIVALENCE) --config job.yaml > /dev/null 2>&1 ) || \
	    { tail -20 $(PROOF)/eqcheck.log; exit 1; })
	@grep -o "Verdict: [A-Z_]* (exit [0-9]*)" $(PROOF)/eqcheck.log
