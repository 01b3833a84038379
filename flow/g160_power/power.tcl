# Release 2.4 stages run the grade's stage scripts with 2.3's settings and then
# 2.4's read right after the grade's, which follow release 1.0's.
rename source source_script
proc source {args} {
    uplevel 1 [list source_script {*}$args]
    if {[lindex $args end] eq "flow/settings.tcl"} {
        uplevel 1 [list source_script flow/g160/settings.tcl]
        uplevel 1 [list source_script flow/g160_respin/settings.tcl]
        uplevel 1 [list source_script flow/g160_power/settings.tcl]
    }
}
