# Release 2.0 stages run release 1.0's stage scripts as they are. Each of them
# reads flow/settings.tcl first, and here the grade's settings are read right
# after it, so the stage takes the grade's netlist, constraints and build folder.
rename source source_script
proc source {args} {
    uplevel 1 [list source_script {*}$args]
    if {[lindex $args end] eq "flow/settings.tcl"} {
        uplevel 1 [list source_script flow/g160/settings.tcl]
    }
}
