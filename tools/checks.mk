.PHONY: check-scan check-scan-faults check-reset check-reset-fault

# SIMULATOR
# poppy runs in four states, so a flop that no edge or reset reaches stays x and fails the checks.
SIMULATOR    := poppy
MACRO_MODELS := tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v tb/models/fakeram7_2048x39.v

# SCAN SHIFT
# $(call scan_shift,NETLIST,LOG) shifts a random stream through all 16 chains in shift mode.
SCAN_MODELS  = scripts/scan_cells.v $(CHECKS)/cells_L.v $(CHECKS)/cells_SL.v $(MACRO_MODELS)
scan_shift = timeout 600 $(SIMULATOR) sim -nospecify --top scan_shift_tb -I $(CHECKS) $(SCAN_MODELS) $(1) \
	scripts/scan_shift_tb.sv > $(2) 2>&1

check-scan: scan-chains scan-models
	@$(call scan_shift,$(CHECK_NETLIST),$(CHECKS)/scan_shift.log) || \
	  { grep -v "^chain [0-9]*:" $(CHECKS)/scan_shift.log | head -12; grep "^chain [0-9]*:" $(CHECKS)/scan_shift.log; exit 1; }
	@grep -h "SCAN SHIFT PASS" $(CHECKS)/scan_shift.log

# A cut chain and two flops that change places, each in a copy of the netlist. The chain order still
# comes from the intact layout.
check-scan-faults: check-scan
	@for fault in cut swap; do \
	  FAULT=$$fault DEF=$(CHECK_DEF) NETLIST=$(CHECKS)/scan_$$fault.v timeout 300 openroad -exit -no_splash \
	    scripts/scan_damage.tcl > $(CHECKS)/scan_$$fault.damage.log 2>&1 || { tail -5 $(CHECKS)/scan_$$fault.damage.log; exit 1; }; \
	  if $(call scan_shift,$(CHECKS)/scan_$$fault.v,$(CHECKS)/scan_$$fault.log); then \
	    echo "check-scan passed a netlist with a $$fault chain"; exit 1; fi; \
	  grep -q "SCAN SHIFT FAIL" $(CHECKS)/scan_$$fault.log || { tail -5 $(CHECKS)/scan_$$fault.log; exit 1; }; \
	  echo "check-scan fails on the $$fault fault"; \
	done

# RESET
# $(call reset_x,RTL,LOG) resets the RTL from an unknown start with unknown memories.
reset_x = timeout 300 $(SIMULATOR) sim --top reset_x_tb $(1) tb/models/*.v scripts/reset_x_tb.sv > $(2) 2>&1

check-reset:
	@mkdir -p $(CHECKS)
	@$(call reset_x,$(RTL_FILES),$(CHECKS)/reset_x.log) || { tail -20 $(CHECKS)/reset_x.log; exit 1; }
	@grep -h "RESET X PASS" $(CHECKS)/reset_x.log

check-reset-fault: check-reset
	@rm -rf $(CHECKS)/lost_reset
	@mkdir -p $(CHECKS)/lost_reset
	@cp -r rtl $(CHECKS)/lost_reset/
	@patch -s -p1 -d $(CHECKS)/lost_reset < tests/cases/reset_x_lost_reset.patch
	@if $(call reset_x,$(addprefix $(CHECKS)/lost_reset/,$(RTL_FILES)),$(CHECKS)/reset_x_fault.log); then \
	  echo "check-reset passed tests/cases/reset_x_lost_reset.patch"; exit 1; fi
	@grep -q "RESET X FAIL" $(CHECKS)/reset_x_fault.log
	@echo "check-reset fails on tests/cases/reset_x_lost_reset.patch"
	@rm -rf $(CHECKS)/gate_enable
	@mkdir -p $(CHECKS)/gate_enable
	@cp -r rtl $(CHECKS)/gate_enable/
	@patch -s -p1 -d $(CHECKS)/gate_enable < tests/cases/reset_x_gate_enable.patch
	@if $(call reset_x,$(addprefix $(CHECKS)/gate_enable/,$(RTL_FILES)),$(CHECKS)/reset_x_gate.log); then \
	  echo "check-reset passed tests/cases/reset_x_gate_enable.patch"; exit 1; fi
	@grep -q "u_line_gate.gate_watch enable x" $(CHECKS)/reset_x_gate.log
	@echo "check-reset fails on tests/cases/reset_x_gate_enable.patch"
