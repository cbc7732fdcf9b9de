# CLOCKS
# The speed grade is laid out at its own clock, with the released flow's own constraints.
set core_period 1066.6
source flow/flow.sdc
