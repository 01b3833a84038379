# Release 3.0 stages run 2.4's stage scripts as they are, and read 3.0's
# settings after each settings file that those scripts read, so that the
# smaller outline's settings are the last word in every stage. A trial build
# names a file of its own settings in G160C_TRIAL, read after them. 2.4's RAM
# branch step is followed by 3.0's procedure for the global routes, which takes
# each RAM's own drop.
rename source source_before_compact
proc source {args} {
    uplevel 1 [list source_before_compact {*}$args]
    set settings {flow/settings.tcl flow/g160/settings.tcl flow/g160_respin/settings.tcl flow/g160_power/settings.tcl}
    if {[lindex $args end] eq "flow/g160_power/ram_branch.tcl"} {
        uplevel 1 [list source_before_compact flow/g160_compact/ram_branch.tcl]
    }
    if {[lindex $args end] in $settings} {
        uplevel 1 [list source_before_compact flow/g160_compact/settings.tcl]
        if {[info exists ::env(G160C_TRIAL)] && $::env(G160C_TRIAL) ne ""} {
            uplevel 1 [list source_before_compact $::env(G160C_TRIAL)]
        }
    }
}
