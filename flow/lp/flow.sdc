# CLOCKS
# The stepping is laid out at the 832 MHz clock, with the released flow's own constraints.
set core_period 1201.9
source flow/flow.sdc
