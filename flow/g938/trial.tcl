# The trial runs the low-power stepping's settings unchanged, at the speed grade's clock.
proc trial_settings {command code result operation} {
    if {[lindex $command end] eq "flow/settings.tcl"} {
        uplevel #0 source flow/lp/settings.tcl
        uplevel #0 {if {$constraints eq "flow/lp/flow.sdc"} { set constraints flow/g938/flow.sdc }}
    }
}
trace add execution source leave trial_settings

source $::env(STAGE)
