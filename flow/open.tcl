source flow/settings.tcl
source tools/layout.tcl
set results $::env(RESULTS)

# LIBRARIES
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_cells { read_lef $platform/lef/$macro.lef }
if {[info exists corners]} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [set ${corner}_libs] { read_liberty -corner $corner $lib }
    }
} else {
    foreach lib $slow_libs { read_liberty $lib }
}

# DESIGN
if {[file extension $input] eq ".odb"} {
    read_db $results/$input
} else {
    read_verilog $results/$input
    link_design $::env(TOP)
}
if {![info exists constraints]} { set constraints flow/flow.sdc }
read_sdc $constraints
source $platform/setRC.tcl
set_dont_use $dont_use
