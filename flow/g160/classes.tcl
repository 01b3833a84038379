# Failing setup endpoints of a routed block, sorted by class

# inputs
foreach name {CLASS_NETLIST CLASS_SPEF CLASS_SDC CLASS_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL classes: $name is not set"
        exit 1
    }
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach ram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${ram}_slow_1p08V_125C.lib
}
read_verilog $::env(CLASS_NETLIST)
link_design nembus_aoa
read_spef $::env(CLASS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)

# Port groups, by the names of the interface
set port_groups {
    stream_in   {sin_*}
    stream_out  {sout_*}
    sum_beam    {sum_data*}
    results     {res_data* res_valid res_first}
    res_ready   {res_ready}
    test_bus_in {mbist_en mbist_sel* mbist_addr* mbist_we mbist_re mbist_wdata*}
    test_bus_out {mbist_rdata*}
    scan        {scan_in* scan_out*}
    reset       {rst_n}
}
proc port_group {name} {
    foreach {group patterns} $::port_groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return $group }
        }
    }
    return other_port
}

# The unit of a cell is the first level of its name: u_fit_engine, g_lane[3].
proc unit_of {name} {
    regsub {^\\} $name {} name
    return [lindex [split $name .] 0]
}

# Class of one path
# A path from a RAM is a RAM read path of that macro. A path from or to a
# port belongs to the port's group. A path from the written flags is the
# count G. Any other path is a register path of its endpoint's unit.
proc path_class {path_end} {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    if {[get_property $start direction] eq "input" && [llength [get_ports -quiet $start_name]]} {
        return "port [port_group $start_name]"
    }
    if {[llength [get_ports -quiet $end_name]]} {
        return "port [port_group $end_name]"
    }
    set start_cell [get_cells -of_objects $start]
    if {[get_property [get_lib_cells -of_objects $start_cell] is_memory]} {
        return "ram_read [unit_of [get_full_name $start_cell]]"
    }
    if {[string match {*fit_written*} $start_name]} {
        return "count G"
    }
    return "register [unit_of $end_name]"
}

set path_ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max 0.0 -sort_by_slack]

# The path ends are read into names at once, since the reports below search
# again and free them.
set classes {}
set failing [llength $path_ends]
foreach path_end $path_ends {
    set class [path_class $path_end]
    set slack [get_property $path_end slack]
    set names [list [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    if {![dict exists $classes $class]} {
        dict set classes $class [list 0 $slack $names]
    }
    lassign [dict get $classes $class] count worst worst_names
    incr count
    if {$slack < $worst} {
        set worst $slack
        set worst_names $names
    }
    dict set classes $class [list $count $worst $worst_names]
}
unset path_ends

# report
set channel [open $::env(CLASS_REPORT) w]
puts $channel [format "failing setup endpoints at the slow corner: %d, worst %.3f ns, total %.3f ns" \
    $failing [worst_slack -max] [total_negative_slack -max]]
puts $channel ""
puts $channel [format "%-28s %6s %9s  %s" class count worst "worst path"]
set order [lsort -real -index 1 [lmap class [dict keys $classes] { list $class [lindex [dict get $classes $class] 1] }]]
foreach entry $order {
    set class [lindex $entry 0]
    lassign [dict get $classes $class] count worst worst_names
    puts $channel [format "%-28s %6d %9.3f  %s -> %s" $class $count $worst {*}$worst_names]
}

# Worst slack of every named class, failing or not
puts $channel ""
puts $channel [format "%-28s %9s  %s" class worst "worst path"]
proc worst_of {args} {
    set path_ends [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
    if {![llength $path_ends]} {
        return [list "" "no path" ""]
    }
    # One path comes back for each path group, the data paths and the reset
    # release, and the worse of them stands for the class.
    set worst [lindex $path_ends 0]
    foreach path_end $path_ends {
        if {[get_property $path_end slack] < [get_property $worst slack]} {
            set worst $path_end
        }
    }
    list [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]]
}
set named {}
foreach ram [get_cells -filter "is_memory"] {
    lappend named "ram_read [unit_of [get_full_name $ram]]" [list -from $ram]
}
foreach {group patterns} $port_groups {
    set ports [get_ports -quiet $patterns]
    set inputs [lmap port $ports { if {[get_property $port direction] ne "input"} continue; set port }]
    set outputs [lmap port $ports { if {[get_property $port direction] ne "output"} continue; set port }]
    if {[llength $inputs]} {
        lappend named "port $group" [list -from $inputs]
    }
    if {[llength $outputs]} {
        lappend named "port $group" [list -to $outputs]
    }
}
set header_bits {}
foreach bit {16 17 18 19 20 21} {
    lappend header_bits {*}[get_pins -quiet "u_fit_engine.res_data\[$bit\]*/D"]
}
lappend named "count G" [list -from [get_pins -quiet u_dwell_sums.fit_written*/Q] -to $header_bits]
set launch [lmap cell [all_registers -cells] {
    if {[get_property [get_lib_cells -of_objects $cell] is_memory]} continue
    set cell
}]
set units {}
foreach register $launch {
    dict lappend units [unit_of [get_full_name $register]] $register
}
foreach unit [lsort -dictionary [dict keys $units]] {
    lappend named "register $unit" [list -from $launch -to [dict get $units $unit]]
}
foreach {class options} $named {
    lassign [worst_of {*}$options] slack start end
    if {$slack eq ""} {
        puts $channel [format "%-28s %9s" $class "no path"]
    } else {
        puts $channel [format "%-28s %9.3f  %s -> %s" $class $slack $start $end]
    }
}
close $channel

# worst path of each class in full
set channel [open [file rootname $::env(CLASS_REPORT)]_paths.rpt w]
close $channel
foreach entry $order {
    set class [lindex $entry 0]
    lassign [lindex [dict get $classes $class] 2] start end
    set channel [open [file rootname $::env(CLASS_REPORT)]_paths.rpt a]
    puts $channel "class $class"
    close $channel
    report_checks -path_delay max -from $start -to $end -fields {slew cap fanout} -digits 3 \
        >> [file rootname $::env(CLASS_REPORT)]_paths.rpt
}
puts "classes: [dict size $classes] classes, $failing failing endpoints, report in $::env(CLASS_REPORT)"
