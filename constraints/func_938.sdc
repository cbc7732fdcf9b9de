# CLOCKS
# The 937.5 MHz speed grade runs the core clock at the DFI clock of its map DRAM, 1066.6 ps. The
# register clock, the port budgets in ps and every exception stay as in the functional mode at 800 MHz.
set core_period 1066.6
source constraints/func.sdc
