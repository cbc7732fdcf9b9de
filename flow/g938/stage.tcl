# The stepping runs the released layout stages, and its own settings are read each time right
# after the released ones, so that they take their place before any stage uses them.
proc stepping_settings {command code result operation} {
    if {[lindex $command end] eq "flow/settings.tcl"} {
        uplevel #0 source flow/g938/settings.tcl
    }
}
trace add execution source leave stepping_settings

source $::env(STAGE)
