# CONSTRAINTS
# A stage that names its own mode keeps it.
if {![info exists constraints]} {
    set constraints flow/lp/flow.sdc
}

# FLOORPLAN
# The released core of 734 rows of 2444 sites, so that macros, pins and the grid land where the
# released layout has them.
set outline {131.97 198.17}

# CLOCK TREE
# The root and the SRAM clock buffers are the released BUFx12f. The rest of the tree takes the
# smallest buffer that meets the slew, and clusters are larger than the released tree's 8.7 sinks a
# leaf.
set trunk_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set leaf_cluster_size 24
set leaf_cluster_diameter 30             ;# um
set clock_slew 60                        ;# ps at SS, about 43 at the typical corner against sign-off's 60
set sram_clock_advance 90                ;# ps, about the released layout's lead of the SRAM clocks

# REPAIR
# The released flow reached 70 ps beyond its repair target, and the stepping must keep 100 ps at
# 1.2019 ns without a timing ECO.
set setup_margin 80
