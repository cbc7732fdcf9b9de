# CONSTRAINTS
# A stage that names its own mode keeps it, and the spare stage, which names the 832 MHz mode, takes
# the grade's.
if {![info exists constraints]} {
    set constraints flow/g938/flow.sdc
} elseif {$constraints eq "constraints/func_832.sdc"} {
    set constraints constraints/func_938.sdc
}

# FLOORPLAN
# The released core of 734 rows of 2444 sites, so that macros, pins and the grid land where the
# released layout has them.
set outline {131.97 198.17}

# CLOCK TREE
# The stepping's tree. In the trial at 1066.6 ps every path into or out of an SRAM kept 160 ps or
# more at SS with the SRAM clocks 90 ps ahead (into +166 ps, out of +160 ps), so the advance stays.
set trunk_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set leaf_cluster_size 24
set leaf_cluster_diameter 30             ;# um
set clock_slew 60                        ;# ps at SS, about 43 at the typical corner against sign-off's 60
set sram_clock_advance 90                ;# ps

# REPAIR
# The grade keeps 50 ps at SS, and this timer read the stepping's routed layout 7 ps above sign-off.
set setup_margin 80

# ECO
# The last repair on the routed layout aims 20 ps beyond the setup goal of 50 ps and 3 ps beyond the
# hold goal of 5 ps, for the difference between this timer and sign-off's.
set eco_setup_margin 70
set eco_hold_margin 8
