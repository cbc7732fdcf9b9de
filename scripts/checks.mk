.PHONY: check-vt check-vt-fault scan-chains scan-models check-faults

# LAYOUT UNDER CHECK
# The checks read the layout as it stands and build nothing. The placed layout stands in until
# routing exists (CHECK_LAYOUT=final).
CHECK_LAYOUT  ?= placed
CHECK_DEF     := $(RESULTS)/$(CHECK_LAYOUT).def
CHECK_NETLIST := $(RESULTS)/$(CHECK_LAYOUT).v
CHECKS        := $(BUILD)/checks

# VT MIX
# The plan holds SLVT to 32% of the cells at 800 MHz, so that the 832 MHz rounds stay within 35%.
SLVT_LIMIT_PCT ?= 32

check-vt:
	tclsh scripts/check_vt.tcl $(CHECK_DEF) $(SLVT_LIMIT_PCT)

check-vt-fault:
	@mkdir -p $(CHECKS)
	@if tclsh scripts/check_vt.tcl tests/cases/vt_slvt_over.def $(SLVT_LIMIT_PCT) > $(CHECKS)/vt_fault.log 2>&1; then \
	  echo "check-vt passed tests/cases/vt_slvt_over.def"; exit 1; fi
	@grep -q "FAIL SLVT share above" $(CHECKS)/vt_fault.log
	@echo "check-vt fails on tests/cases/vt_slvt_over.def"

# SCAN CHAIN ORDER
scan-chains:
	@mkdir -p $(CHECKS)
	DEF=$(CHECK_DEF) CHAINS=$(CHECKS)/scan_chains.svh timeout 300 openroad -exit -no_splash scripts/scan_chains.tcl \
	  > $(CHECKS)/scan_chains.log 2>&1 || { tail -5 $(CHECKS)/scan_chains.log; exit 1; }

# CELL MODELS
# The kit's Verilog models are RVT only. The LVT and SLVT copies differ from them in their names alone,
# and the scan flops and clock gates come from scripts/scan_cells.v.
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_GROUPS := INVBUF SIMPLE AO OA

scan-models: $(CHECKS)/cells_L.v $(CHECKS)/cells_SL.v

$(CHECKS)/cells_%.v: $(foreach group,$(CELL_GROUPS),$(CELL_MODELS)/asap7sc7p5t_$(group)_RVT_TT_201020.v)
	@mkdir -p $(CHECKS)
	cat $^ | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' -e 's/\baltos_/altos_$*_/g' > $@

# BAD INPUTS
# Each own check must fail on its bad input.
check-faults: check-vt-fault check-scan-faults check-reset-fault check-eco-fault check-pin-order-fault f1-checks-fault \
  spares-checks-fault lp-checks-fault lp-gate-proof-fault lp-function-proof-fault flush-proof-fault \
  g938-axi-lockstep-fault
