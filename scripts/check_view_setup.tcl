# Setup over every path of the hand-off netlist with its slow parasitics

source flow/settings.tcl

proc fail {text} {
    puts "FAIL view_setup: $text"
    exit 1
}

foreach name {VIEW_SETUP_NETLIST VIEW_SETUP_SPEF VIEW_SETUP_SDC VIEW_SETUP_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {VIEW_SETUP_NETLIST VIEW_SETUP_SPEF VIEW_SETUP_SDC} {
    if {![file readable $::env($name)]} {
        fail "cannot read $::env($name)"
    }
}

# Standard cells as sign-off reads them
# Sign-off times the cells with the open flow platform's slow Liberty, an older
# revision than the kit's (0.1.3 against 0.1.4) whose cells are 4 to 7% faster.
# The check reads the same file, so that its slack is sign-off's and not about
# 0.25 ns below it on long logic paths. The RAM models are the kit's in both.
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set slow_libs [lmap lib [dict get $corner_libs slow] {
    if {[file tail $lib] eq [file tail $cell_lib]} {
        set lib $cell_lib
    }
    set lib
}]
if {$cell_lib ni $slow_libs} {
    fail "no standard-cell Liberty of the slow corner to replace with sign-off's"
}
foreach lib $slow_libs {
    if {![file readable $lib]} {
        fail "cannot read $lib"
    }
}

# Routed block at the slow corner
foreach lib $slow_libs {
    read_liberty $lib
}
puts "view_setup_cell_liberty $cell_lib"
read_verilog $::env(VIEW_SETUP_NETLIST)
link_design $design
read_spef $::env(VIEW_SETUP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SETUP_SDC)

# Recovery and clock gating checks are timed as sign-off times them, since
# they are setup checks of the reset and gated clock paths.
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set clock [get_clocks -quiet clk]
if {![llength $clock]} {
    fail "$::env(VIEW_SETUP_SDC) creates no clock clk"
}
if {![get_property $clock is_propagated]} {
    fail "clk is not propagated"
}
puts [format "view_setup_clock clk %.3f ns" [get_property $clock period]]

# Parasitics of this netlist
# A SPEF of another layout leaves nets of this netlist without parasitics,
# which would time them as ideal wires.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "cannot read the parasitic annotation report"
}

# Open outputs
# A driver pin without a net (an unused spare cell's output) has no wire to
# annotate and starts no path, so it is counted apart.
set open_outputs 0
set section ""
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $name -> partially]} {
        set section [expr {$partially eq "" ? "unannotated" : "partial"}]
        continue
    }
    if {$section ne "unannotated" || $name eq ""} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [get_nets -quiet -of_objects $pin] in {{} NULL}} {
        incr open_outputs
    }
}
if {$open_outputs > $unannotated} {
    fail "cannot read the unannotated drivers from the parasitic annotation report"
}
set unannotated [expr {$unannotated - $open_outputs}]
puts "view_setup_open_outputs $open_outputs"
puts "view_setup_unannotated_drivers $unannotated, partially $partial"
if {$unannotated + $partial > 0} {
    puts [join [lrange [split [string trim $annotation] "\n"] 0 20] "\n"]
    fail "[expr {$unannotated + $partial}] drivers of $::env(VIEW_SETUP_NETLIST) lack parasitics in $::env(VIEW_SETUP_SPEF)"
}

# Worst path, one candidate from each path group
set worst_path ""
foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    if {$worst_path eq "" || [get_property $path_end slack] < [get_property $worst_path slack]} {
        set worst_path $path_end
    }
}
if {$worst_path eq ""} {
    fail "no setup path is timed"
}
set worst_slack [get_property $worst_path slack]
if {$worst_slack eq "INF" || abs($worst_slack) > 1e20} {
    fail "the worst setup path has no slack"
}
set worst_start [get_full_name [get_property $worst_path startpoint]]
set worst_end [get_full_name [get_property $worst_path endpoint]]
report_checks -path_delay max -from [get_property $worst_path startpoint] -to [get_property $worst_path endpoint] \
    -fields {slew cap fanout} -digits 3 > $::env(VIEW_SETUP_REPORT)
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $::env(VIEW_SETUP_REPORT)

# Failing endpoints, in every path group
set failing 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max 0.0] {
    if {[get_property $path_end slack] < 0.0} {
        incr failing
    }
}
set endpoints [llength [sta::endpoints]]

puts [format "view_setup_worst %.3f ns from %s to %s" $worst_slack $worst_start $worst_end]
puts [format "view_setup_failing_endpoints %d of %d, total %.3f ns" $failing $endpoints [total_negative_slack -max]]
if {$worst_slack < 0.0} {
    fail [format "worst setup slack %.3f ns from %s to %s, %d failing endpoints" \
        $worst_slack $worst_start $worst_end $failing]
}
puts [format "PASS view_setup: worst setup slack %.3f ns from %s to %s, no failing endpoint" \
    $worst_slack $worst_start $worst_end]
