# CLOCKS
# The 832 MHz revision shortens the core clock to 1201.9 ps. The register clock, the port budgets
# and every exception stay as in the functional mode at 800 MHz.
set core_period 1201.9
source constraints/func.sdc
