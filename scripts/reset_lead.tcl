# The delay line's read port at reset, at one corner

source flow/settings.tcl

proc fail {text} {
    puts "FAIL reset_lead: $text"
    exit 1
}

# Mode
# eco2 measures release 2.2's lead. respin shows release 2.3's read port, whose
# address changes only after a clock edge.
set mode eco2
if {[info exists ::env(RESET_MODE)] && $::env(RESET_MODE) ne ""} {
    set mode $::env(RESET_MODE)
}
if {$mode ni {eco2 respin}} {
    fail "unknown RESET_MODE $mode"
}

foreach name {LEAD_CORNER LEAD_NETLIST LEAD_SPEF LEAD_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}

# LEAD_SPEF=none checks a netlist before layout in the respin mode, with ideal
# wires and clock.
set parasitics [expr {!($mode eq "respin" && $::env(LEAD_SPEF) eq "none")}]
foreach name {LEAD_NETLIST LEAD_SPEF LEAD_SDC} {
    if {$name eq "LEAD_SPEF" && !$parasitics} {
        continue
    }
    if {![file readable $::env($name)]} {
        fail "cannot read $::env($name)"
    }
}
set corner $::env(LEAD_CORNER)
if {![dict exists $corner_libs $corner]} {
    fail "no corner $corner"
}

# Routed block at one corner
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_verilog $::env(LEAD_NETLIST)
link_design $design

if {$parasitics} {
    # Parasitics of this netlist
    # A SPEF of another layout leaves the rewired nets as ideal wires or on the
    # wrong pins, which would make the arrivals wrong without an error.
    sta::redirect_string_begin
    read_spef $::env(LEAD_SPEF)
    set spef_messages [lsearch -all -inline [split [sta::redirect_string_end] "\n"] "Warning*"]
    if {[llength $spef_messages]} {
        puts [join [lrange $spef_messages 0 4] "\n"]
        fail "[llength $spef_messages] warnings reading $::env(LEAD_SPEF) for $::env(LEAD_NETLIST)"
    }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        fail "cannot read the parasitic annotation report"
    }
    set section ""
    set open_outputs 0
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
        } elseif {$mode eq "respin" && [llength $pin] == 1} {
            # A net without loads has no wire in the SPEF and lies on no path,
            # so the respin mode lets it through and names it.
            set net [get_nets -of_objects $pin]
            if {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                && ![llength [get_ports -quiet -of_objects $net]]} {
                incr open_outputs
                lappend unloaded $name
            }
        }
    }
    if {[info exists unloaded]} {
        puts "reset_lead_unloaded_drivers [llength $unloaded] without parasitics or loads: [join $unloaded {, }]"
    }
    if {$unannotated - $open_outputs + $partial > 0} {
        fail "[expr {$unannotated - $open_outputs + $partial}] drivers of $::env(LEAD_NETLIST) lack parasitics in $::env(LEAD_SPEF)"
    }
} else {
    puts "reset_lead_parasitics none: ideal wires and clock, so the figures are not a layout's"
}

# Function mode
# The timer must follow the flops' clear arcs, which it leaves out by default,
# because the read address moves through them.
set sta_preset_clear_arcs_enabled 1
if {$sta_preset_clear_arcs_enabled != 1} {
    fail "the timer does not accept sta_preset_clear_arcs_enabled"
}
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set channel [open $::env(LEAD_SDC)]
set derates 0
foreach line [split [read $channel] "\n"] {
    if {[regexp {^set_timing_derate\s} $line]} {
        eval $line
        incr derates
    }
}
close $channel
if {!$derates} {
    fail "$::env(LEAD_SDC) sets no timing derates"
}
puts "reset_lead_derates $derates from $::env(LEAD_SDC)"

# The reset is unclocked here, so every figure is an arrival from its edge.
set reset_port [get_ports -quiet rst_n]
if {![llength $reset_port]} {
    fail "no port rst_n"
}
set_input_delay 0.0 $reset_port

# Delay line RAM
set rams {}
foreach cell [get_cells -quiet -filter "ref_name == RM_IHPSG13_2P_256x16_c2_bm_bist" *] {
    if {[string match u_delay* [get_full_name $cell]]} {
        lappend rams $cell
    }
}
if {[llength $rams] != 1} {
    fail "[llength $rams] two-port RAMs in the delay line wrapper, 1 expected"
}
set ram [lindex $rams 0]
set ram_name [get_full_name $ram]
set enable_pin [get_pins -quiet $ram_name/B_MEN]
set address_pins {}
foreach pin [get_pins -quiet $ram_name/B_ADDR*] {
    dict set address_pins [get_full_name $pin] $pin
}
set address_pins [dict values [lsort -dictionary -stride 2 $address_pins]]
if {[llength $enable_pin] != 1 || [llength $address_pins] != 8} {
    fail "$ram_name has [llength $enable_pin] B_MEN and [llength $address_pins] B_ADDR pins"
}
puts "reset_lead_ram $ram_name ([get_property $ram ref_name])"

# Reset net tracing
# The driver pin of a pin's net
proc net_driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {{} NULL}} {
        return ""
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 1} {
        return [lindex $drivers 0]
    }
    return ""
}

proc is_repeater {cell} {
    set master [get_property $cell liberty_cell]
    return [expr {[get_property $master is_buffer] || [get_property $master is_inverter]}]
}

# The pins from the root of a pin's buffer tree down to the pin. Buffers,
# inverters and delay cells belong to the tree, so the root is the first
# other driver upstream.
proc tree_path {pin} {
    set path [list $pin]
    while 1 {
        set driver [net_driver [lindex $path 0]]
        if {$driver eq ""} {
            return $path
        }
        set path [linsert $path 0 $driver]
        set cell [get_cells -of_objects $driver]
        if {![is_repeater $cell]} {
            return $path
        }
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1} {
            return $path
        }
        set path [linsert $path 0 [lindex $inputs 0]]
    }
}

proc pin_names {pins} {
    return [lmap pin $pins {get_full_name $pin}]
}

# The endpoint's arrival and the arrival at the common point on the same path,
# both from the assertion of rst_n
proc path_figures {path_end common_name} {
    set common ""
    set end ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_full_name $pin] eq $common_name} {
            set common [get_property $point arrival]
        }
        set end [get_property $point arrival]
    }
    return [list $end $common]
}

# Release 2.3 read port
# B_MEN must fall with the reset through the reset tree and its gate, while no
# clear arc and no other reset path may reach B_ADDR, whose bits then change
# only after a clock edge and need no lead. The hold slack into B_ADDR is
# checked with parasitics and reported without them.
if {$mode eq "respin"} {
    set register_names {}
    foreach cell [all_registers -cells] {
        dict set register_names [get_full_name $cell] $cell
    }

    # The clear pin of a register whose clear arc is live, not tied off
    proc live_clear {cell} {
        set clear ""
        foreach edge [concat {*}[get_timing_edges -of_objects $cell]] {
            if {![string match "*Set/Clr" [get_property $edge full_name]] || [$edge is_disabled_constant]} {
                continue
            }
            if {[$edge is_disabled_preset_clear] || [$edge is_disabled_constraint]} {
                fail "the clear arc of [get_full_name $cell] is disabled"
            }
            set clear [$edge from_pin]
        }
        return $clear
    }

    # Registers whose clear arc a path takes: a register's input followed by
    # its output. A path from a port never passes a clock pin.
    proc clear_steps {path_end} {
        global register_names
        set flops {}
        set previous ""
        foreach point [get_property $path_end points] {
            set pin [get_full_name [get_property $point pin]]
            set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
            if {$name ne "" && $name eq $previous && [dict exists $register_names $name]} {
                lappend flops $name
            }
            set previous $name
        }
        return $flops
    }

    # Reset net
    # The root of the tree that most live clears hang from, the common point
    # of every reset path below
    set root_counts {}
    set live_clears 0
    dict for {name cell} $register_names {
        set clear [live_clear $cell]
        if {$clear eq ""} {
            continue
        }
        incr live_clears
        set root [lindex [tree_path $clear] 0]
        dict incr root_counts [get_full_name $root]
        set root_pins([get_full_name $root]) $root
    }
    if {!$live_clears} {
        fail "no register of $::env(LEAD_NETLIST) has a live clear"
    }
    set common_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $root_counts] 0]
    set common_pin $root_pins($common_name)
    puts [format "reset_lead_common_point %s (%s), root of %d of %d live clears" $common_name \
        [get_property [get_cells -of_objects $common_pin] ref_name] [dict get $root_counts $common_name] $live_clears]

    # The timer follows clear arcs: rst_n reaches the common point only
    # through the synchroniser's clear in function mode.
    set path_end [lindex [find_timing_paths -fall_from $reset_port -through $common_pin -path_delay max \
        -unconstrained -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path_end eq "" || ![llength [clear_steps $path_end]]} {
        fail "the timer finds no path from rst_n through a clear arc to $common_name"
    }
    puts "reset_lead_reset_path rst_n reaches $common_name through the clear of [lindex [clear_steps $path_end] 0]"

    set faults {}

    # Reset taps of the read enable
    # As in the 2.2 mode, the search stops at the memory test's registers,
    # which hold 0 through a reset in function mode.
    set enable_taps {}
    foreach pin [get_fanin -to $enable_pin -flat] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set cell [get_cells -quiet -of_objects $pin]
        if {![llength $cell] || [is_repeater $cell]} {
            continue
        }
        if {[get_full_name [lindex [tree_path $pin] 0]] eq $common_name} {
            lappend enable_taps $pin
        }
    }
    puts "reset_lead_enable_taps [llength $enable_taps] [pin_names $enable_taps]"

    # Read enable: the latest fall through a tap
    set enable_row ""
    if {[llength $enable_taps]} {
        set path_end [lindex [find_timing_paths -fall_from $reset_port -through $enable_taps -fall_to $enable_pin \
            -path_delay max -unconstrained -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path_end ne ""} {
            lassign [path_figures $path_end $common_name] arrival common
            if {$common eq ""} {
                fail "the latest enable path does not pass $common_name"
            }
            set enable_row [list $arrival $common]
            report_checks -fall_from $reset_port -through $enable_taps -fall_to $enable_pin -path_delay max \
                -unconstrained -format full -fields {input_pins slew cap fanout} -digits 3
        }
    }
    if {$enable_row eq ""} {
        lappend faults "no reset path reaches $ram_name/B_MEN"
    }

    # The reset holds the enable low: B_MEN is 0 whatever the other inputs
    # while the common point is 0.
    set_case_analysis 0 $common_pin
    set enable_value [sta::pin_sim_logic_value $enable_pin]
    unset_case_analysis $common_pin
    puts "reset_lead_enable_in_reset $ram_name/B_MEN is $enable_value with $common_name at 0"
    if {$enable_value ne "0"} {
        lappend faults "$ram_name/B_MEN is $enable_value, not 0, with $common_name at 0"
    }

    # Read address sources
    # Every register in each bit's fan-in, those of them with a live clear,
    # reset taps of the logic between, and the earliest reset path of any kind
    set address_rows {}
    set address_sources {}
    set cleared_sources {}
    set tapped_bits {}
    set reached_bits {}
    foreach pin_object $address_pins {
        set pin [get_full_name $pin_object]
        set sources {}
        set cleared {}
        foreach clock_pin [get_fanin -to $pin_object -flat -startpoints_only] {
            set cell [get_cells -quiet -of_objects $clock_pin]
            if {![llength $cell]} {
                continue
            }
            set flop [get_full_name $cell]
            lappend sources $flop
            dict set address_sources $flop 1
            set clear [live_clear $cell]
            if {$clear ne ""} {
                lappend cleared $flop
                set tree [tree_path $clear]
                set source [expr {[llength $tree] > 1 ? [lindex $tree 0] : [get_nets -of_objects $clear]}]
                dict set cleared_sources $flop [get_full_name $source]
            }
        }
        if {![llength $sources]} {
            fail "no register drives $pin"
        }
        foreach tap_pin [get_fanin -to $pin_object -flat] {
            if {[get_property $tap_pin direction] ne "input"} {
                continue
            }
            set cell [get_cells -quiet -of_objects $tap_pin]
            if {[llength $cell] && ![is_repeater $cell]
                && [get_full_name [lindex [tree_path $tap_pin] 0]] eq $common_name} {
                dict lappend tapped_bits $pin [get_full_name $tap_pin]
            }
        }
        set reach ""
        foreach edge {-rise_to -fall_to} {
            set path_end [lindex [find_timing_paths -from $reset_port $edge $pin_object -path_delay min \
                -unconstrained -group_path_count 1 -endpoint_path_count 1] 0]
            if {$path_end eq ""} {
                continue
            }
            lassign [path_figures $path_end $common_name] arrival common
            if {$reach eq "" || $arrival < [lindex $reach 1]} {
                set reach [list [string range $edge 1 end-3] $arrival $common [lindex [clear_steps $path_end] end]]
            }
        }
        if {$reach ne ""} {
            dict set reached_bits $pin $reach
        }
        lappend address_rows [list $pin [llength $sources] [llength $cleared] $reach]
    }
    puts "reset_lead_address_sources [dict size $address_sources] registers, [dict size $cleared_sources] with a live clear"
    if {[dict size $cleared_sources]} {
        set names [lsort -dictionary [dict keys $cleared_sources]]
        puts "reset_lead_cleared_sources [join $names]"
        set count [expr {[llength $names] == 1 ? "1 register" : "[llength $names] registers"}]
        lappend faults "clear arcs reach $ram_name/B_ADDR from $count ([lindex $names 0] first, cleared from\
            [join [lsort -unique [dict values $cleared_sources]] {, }])"
    }
    if {[dict size $tapped_bits]} {
        lappend faults "the reset enters the logic of [join [dict keys $tapped_bits] {, }] at [join [lsort -unique [concat {*}[dict values $tapped_bits]]] {, }]"
    }
    set unexplained {}
    dict for {pin reach} $reached_bits {
        if {[lindex $reach 3] eq "" || ![dict exists $cleared_sources [lindex $reach 3]]} {
            lappend unexplained $pin
        }
    }
    if {[llength $unexplained]} {
        lappend faults "reset paths reach [join $unexplained {, }] without a clear arc of their sources"
    }

    # Hold into the read address
    # The constraints are read only now, so that the reset paths above stay
    # unclocked as in the 2.2 mode.
    set ::clock_tree_built $parasitics
    read_sdc $::env(LEAD_SDC)
    set clocks [get_clocks -quiet *]
    if {![llength $clocks]} {
        fail "$::env(LEAD_SDC) defines no clock"
    }
    foreach clock $clocks {
        if {[get_property $clock is_propagated] != $parasitics} {
            fail "[get_name $clock] is [expr {$parasitics ? {not } : {}}]propagated"
        }
    }
    set hold_rows {}
    set worst_hold ""
    foreach pin_object $address_pins {
        set pin [get_full_name $pin_object]
        set path_end [lindex [find_timing_paths -to $pin_object -path_delay min -group_path_count 1 \
            -endpoint_path_count 1] 0]
        if {$path_end eq "" || ![string is double -strict [get_property $path_end slack]]} {
            fail "no hold check reaches $pin"
        }
        set slack [get_property $path_end slack]
        dict set hold_rows $pin [list $slack [get_full_name [get_property $path_end startpoint]]]
        if {$worst_hold eq "" || $slack < [lindex $worst_hold 1]} {
            set worst_hold [list $pin $slack [get_full_name [get_property $path_end startpoint]]]
        }
    }
    report_checks -to [get_pins [lindex $worst_hold 0]] -path_delay min -format full \
        -fields {input_pins slew cap fanout} -digits 3
    if {$parasitics && [lindex $worst_hold 1] < 0} {
        lappend faults [format "hold slack %.3f ns into %s" [lindex $worst_hold 1] [lindex $worst_hold 0]]
    }

    # Table
    puts ""
    puts "Read port at reset at the $corner corner ([file tail $::env(LEAD_NETLIST)],\
        [expr {$parasitics ? [file tail $::env(LEAD_SPEF)] : "no parasitics"}])"
    puts "Arrivals in ns from the fall of rst_n and from the common point $common_name, hold slack in ns"
    puts [format "%-24s %-5s %8s %8s %10s %8s %10s" pin edge rst_n common registers cleared "hold slack"]
    if {$enable_row ne ""} {
        lassign $enable_row arrival common
        puts [format "%-24s %-5s %8.3f %8.3f" "common point, latest" fall $common 0.0]
        puts [format "%-24s %-5s %8.3f %8.3f" "B_MEN latest" fall $arrival [expr {$arrival - $common}]]
    } else {
        puts [format "%-24s %-5s %8s %8s" "B_MEN latest" fall none none]
    }
    foreach row $address_rows {
        lassign $row pin sources cleared reach
        set slack [lindex [dict get $hold_rows $pin] 0]
        if {$reach eq ""} {
            puts [format "%-24s %-5s %8s %8s %10d %8d %10.3f" [file tail $pin] - none none $sources $cleared $slack]
            continue
        }
        lassign $reach edge arrival common
        set from_common -
        if {$common ne ""} {
            set from_common [format %.3f [expr {$arrival - $common}]]
        }
        puts [format "%-24s %-5s %8.3f %8s %10d %8d %10.3f" "[file tail $pin] earliest" $edge $arrival $from_common \
            $sources $cleared $slack]
    }
    puts ""

    if {$enable_row ne ""} {
        set enable_delay [expr {[lindex $enable_row 0] - [lindex $enable_row 1]}]
        puts [format "reset_lead_enable %s %.3f ns from the common point to B_MEN (%s)" $corner $enable_delay \
            [join [pin_names $enable_taps] {, }]]
    }
    puts [format "reset_lead_address_clears %s %d of %d registers, reset paths to %d of 8 bits" $corner \
        [dict size $cleared_sources] [dict size $address_sources] [dict size $reached_bits]]
    puts [format "reset_lead_address_hold %s %.3f ns (%s from %s)%s" $corner [lindex $worst_hold 1] \
        [lindex $worst_hold 0] [lindex $worst_hold 2] [expr {$parasitics ? "" : ", ideal clock, not checked"}]]

    # Verdict
    if {[llength $faults]} {
        fail "[join $faults {; }] at the $corner corner"
    }
    puts [format "PASS reset_lead: B_MEN falls %.3f ns after the common point and no clear arc reaches B_ADDR (%d registers) at the %s corner, worst B_ADDR hold slack %.3f ns%s" \
        $enable_delay [dict size $address_sources] $corner [lindex $worst_hold 1] \
        [expr {$parasitics ? "" : " without parasitics"}]]
    exit 0
}

# Read address sources
# Every flop in the read address's fan-in, with the pin whose clear arc
# reaches its output
set clear_pins {}
set clear_flops {}
set unreset_flops {}
foreach clock_pin [get_fanin -to $address_pins -flat -startpoints_only] {
    set flop [get_cells -quiet -of_objects $clock_pin]
    if {![llength $flop]} {
        continue
    }
    set clear ""
    foreach edge [concat {*}[get_timing_edges -of_objects $flop]] {
        if {[string match "*Set/Clr" [get_property $edge full_name]]} {
            if {[$edge is_disabled_preset_clear]} {
                fail "the clear arc of [get_full_name $flop] is disabled"
            }
            set clear [$edge from_pin]
        }
    }
    # A clear tied off at a constant cell is no reset path.
    set tied 0
    if {$clear ne ""} {
        set root_cell [get_cells -quiet -of_objects [lindex [tree_path $clear] 0]]
        set tied [expr {[llength $root_cell]
            && ![llength [get_pins -quiet -of_objects $root_cell -filter "direction == input"]]}]
    }
    if {$clear eq "" || $tied} {
        lappend unreset_flops [get_full_name $flop]
    } else {
        lappend clear_pins $clear
        dict set clear_flops [get_full_name $clear] [get_full_name $flop]
    }
}
if {![llength $clear_pins]} {
    fail "no reset path reaches [join [lmap pin $address_pins {get_full_name $pin}] {, }]"
}
if {[llength $unreset_flops]} {
    puts "reset_lead_unreset_sources [join $unreset_flops]"
}

# The reset net is the tree that the address sources' clears hang from.
set reset_root ""
foreach clear $clear_pins {
    set root [lindex [tree_path $clear] 0]
    if {$reset_root eq ""} {
        set reset_root [get_full_name $root]
        set root_cell [get_cells -of_objects $root]
    } elseif {[get_full_name $root] ne $reset_root} {
        fail "the address sources' clears come from $reset_root and [get_full_name $root]"
    }
}
puts "reset_lead_reset_root $reset_root ([get_property $root_cell ref_name])"

# Reset taps of the read enable
# Inputs of logic in the enable's fan-in that hang from the reset net. The
# memory test's registers also reach B_MEN through their clears, but they hold
# 0 through a reset in function mode, so the search stops at them.
set enable_taps {}
foreach pin [get_fanin -to $enable_pin -flat] {
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {![llength $cell] || [is_repeater $cell]} {
        continue
    }
    set path [tree_path $pin]
    if {[get_full_name [lindex $path 0]] eq $reset_root} {
        lappend enable_taps $pin
    }
}
if {[get_full_name [lindex [tree_path $enable_pin] 0]] eq $reset_root} {
    lappend enable_taps $enable_pin
}
puts "reset_lead_enable_taps [llength $enable_taps] [pin_names $enable_taps]"

# Common point
# The last pin that the reset paths to the enable taps and to the address
# sources' clears share. Without a tap it is the address sources' own.
set common_path ""
foreach pin [concat $enable_taps $clear_pins] {
    set path [tree_path $pin]
    if {$common_path eq ""} {
        set common_path $path
        continue
    }
    set shared 0
    while {$shared < [llength $common_path] && $shared < [llength $path]
           && [get_full_name [lindex $common_path $shared]] eq [get_full_name [lindex $path $shared]]} {
        incr shared
    }
    set common_path [lrange $common_path 0 [expr {$shared - 1}]]
}
if {![llength $common_path]} {
    fail "the reset paths share no pin"
}
set common_pin [lindex $common_path end]
set common_name [get_full_name $common_pin]
puts "reset_lead_common_point $common_name ([get_property [get_cells -of_objects $common_pin] ref_name])"

# Arrivals
# A clear arc on the path: the clear pin's flop, if its next point is that flop's output
proc cleared_flop {path_end} {
    global clear_flops
    set previous ""
    set flop ""
    foreach point [get_property $path_end points] {
        set name [get_full_name [get_property $point pin]]
        if {$previous ne "" && [dict exists $clear_flops $previous]
            && [string first "[dict get $clear_flops $previous]/" $name] == 0} {
            set flop [dict get $clear_flops $previous]
        }
        set previous $name
    }
    return $flop
}

# Read enable: the latest fall through a reset tap
set enable_row ""
if {[llength $enable_taps]} {
    set path_end [lindex [find_timing_paths -fall_from $reset_port -through $enable_taps -fall_to $enable_pin \
        -path_delay max -unconstrained -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path_end ne ""} {
        lassign [path_figures $path_end $common_name] arrival common
        if {$common eq ""} {
            fail "the latest enable path does not pass $common_name"
        }
        set enable_row [list $arrival $common]
        report_checks -fall_from $reset_port -through $enable_taps -fall_to $enable_pin -path_delay max \
            -unconstrained -format full -fields {input_pins slew cap fanout} -digits 3
    }
}

# Read address: the earliest change of each bit
set address_rows {}
set unreached {}
set earliest ""
foreach pin_object $address_pins {
    set pin [get_full_name $pin_object]
    set best ""
    foreach edge {-rise_to -fall_to} {
        set path_end [lindex [find_timing_paths -fall_from $reset_port -through $common_pin $edge $pin_object \
            -path_delay min -unconstrained -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path_end eq ""} {
            continue
        }
        lassign [path_figures $path_end $common_name] arrival common
        set flop [cleared_flop $path_end]
        if {$common eq "" || $flop eq ""} {
            fail "the earliest path to $pin passes no clear arc below $common_name"
        }
        set figures [list $arrival $common $flop [string range $edge 1 end-3]]
        if {$best eq "" || $arrival - $common < [lindex $best 0] - [lindex $best 1]} {
            set best $figures
        }
    }
    if {$best eq ""} {
        lappend unreached $pin
        continue
    }
    lappend address_rows [list $pin {*}$best]
    if {$earliest eq "" || [lindex $best 0] - [lindex $best 1] < [lindex $earliest 1] - [lindex $earliest 2]} {
        set earliest [list $pin {*}$best]
        set earliest_pin $pin_object
    }
}

# The earliest address path in full, through its clear arc
if {$earliest ne ""} {
    set edge [expr {[lindex $earliest 4] eq "rise" ? "-rise_to" : "-fall_to"}]
    report_checks -fall_from $reset_port -through $common_pin $edge $earliest_pin -path_delay min \
        -unconstrained -format full -fields {input_pins slew cap fanout} -digits 3
}

# Bound from the RAM's Liberty
# The enable's falling setup plus the address's hold, rising or falling. The
# tables' first entries (fastest slews) give the specification's figure. The
# sum also moves with the slews at the pins, so the bound is the larger of
# that figure and the sum at this layout's slews.
set ram_lib ""
foreach lib [dict get $corner_libs $corner] {
    if {[string match "[get_property $ram ref_name]_*" [file tail $lib]]} {
        set ram_lib $lib
    }
}
if {$ram_lib eq ""} {
    fail "no Liberty file of [get_property $ram ref_name] at the $corner corner"
}
set channel [open $ram_lib]
set liberty [read $channel]
close $channel

# A constraint table of a pin group: both indices and the rows of values
proc constraint_table {liberty group timing_type transition} {
    set start [string first $group $liberty]
    if {$start < 0} {
        return ""
    }
    if {![regexp -indices -start [expr {$start + 1}] {\n(pin|bus)\s*\(} $liberty next]} {
        return ""
    }
    set text [string range $liberty $start [lindex $next 0]]
    if {![regexp -indices "timing_type\\s*:\\s*$timing_type\\s*;" $text found]} {
        return ""
    }
    set text [string range $text [lindex $found 1] end]
    if {![regexp "${transition}_constraint\[^\{\]*\{(\[^\}\]*)\}" $text -> table]} {
        return ""
    }
    if {![regexp {index_1\s*\(\s*"([^"]*)"} $table -> index_1] || ![regexp {index_2\s*\(\s*"([^"]*)"} $table -> index_2]
        || ![regexp {values\s*\((.*)\)} $table -> values]} {
        return ""
    }
    set index_1 [split [string map {" " ""} $index_1] ","]
    set index_2 [split [string map {" " ""} $index_2] ","]
    set rows {}
    foreach {- row} [regexp -all -inline {"([^"]*)"} $values] {
        set row [split [string map {" " ""} $row] ","]
        if {[llength $row] != [llength $index_2]} {
            return ""
        }
        lappend rows $row
    }
    if {[llength $rows] != [llength $index_1]} {
        return ""
    }
    return [list $index_1 $index_2 $rows]
}

# Linear interpolation between the two entries around a value, held at the ends
proc table_position {index value} {
    set last [expr {[llength $index] - 1}]
    if {$value <= [lindex $index 0]} {
        return [list 0 0 0.0]
    }
    if {$value >= [lindex $index $last]} {
        return [list $last $last 0.0]
    }
    for {set i 0} {$value > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set low [lindex $index $i]
    set high [lindex $index [expr {$i + 1}]]
    return [list $i [expr {$i + 1}] [expr {($value - $low) / ($high - $low)}]]
}

proc table_value {table related constrained} {
    lassign $table index_1 index_2 rows
    lassign [table_position $index_1 $related] r0 r1 rf
    lassign [table_position $index_2 $constrained] c0 c1 cf
    set low [expr {[lindex $rows $r0 $c0] * (1 - $cf) + [lindex $rows $r0 $c1] * $cf}]
    set high [expr {[lindex $rows $r1 $c0] * (1 - $cf) + [lindex $rows $r1 $c1] * $cf}]
    return [expr {$low * (1 - $rf) + $high * $rf}]
}

set enable_setup [constraint_table $liberty "pin(B_MEN)" setup_rising fall]
set address_holds [list [constraint_table $liberty "pin(B_ADDR\[7:0\])" hold_rising rise] \
    [constraint_table $liberty "pin(B_ADDR\[7:0\])" hold_rising fall]]
if {$enable_setup eq "" || "" in $address_holds} {
    fail "cannot read the B_MEN setup and B_ADDR hold tables from $ram_lib"
}
set setup_first [lindex $enable_setup 2 0 0]
set hold_first [tcl::mathfunc::max [lindex $address_holds 0 2 0 0] [lindex $address_holds 1 2 0 0]]
set bound [expr {$setup_first + $hold_first}]

set clock_pin [get_pins -quiet $ram_name/B_CLK]
set clock_slew [get_property $clock_pin slew_max_rise]
set enable_slew [get_property $enable_pin slew_max_fall]
set layout_setup [table_value $enable_setup $clock_slew $enable_slew]
set layout_hold ""
foreach pin $address_pins {
    foreach table $address_holds transition {rise fall} {
        set hold [table_value $table $clock_slew [get_property $pin slew_min_$transition]]
        if {$layout_hold eq "" || $hold > $layout_hold} {
            set layout_hold $hold
        }
    }
}
puts [format "reset_lead_liberty %s: B_MEN setup (fall) %.4f ns + B_ADDR hold %.4f ns = %.4f ns at the fastest slews" \
    [file tail $ram_lib] $setup_first $hold_first $bound]
puts [format "reset_lead_liberty at this layout's slews (B_CLK %.3f, B_MEN %.3f ns): setup %.4f + hold %.4f = %.4f ns" \
    $clock_slew $enable_slew $layout_setup $layout_hold [expr {$layout_setup + $layout_hold}]]
set bound [tcl::mathfunc::max $bound [expr {$layout_setup + $layout_hold}]]

# Lead
set faults {}
if {$enable_row eq ""} {
    lappend faults "no reset path reaches $ram_name/B_MEN"
}
if {[llength $unreached]} {
    lappend faults "no reset path reaches [join $unreached {, }]"
}
if {$earliest ne ""} {
    set address_lead [expr {[lindex $earliest 1] - [lindex $earliest 2]}]
}
set lead ""
if {![llength $faults]} {
    set lead [expr {$address_lead - ([lindex $enable_row 0] - [lindex $enable_row 1])}]
}

# Table
puts ""
puts "Reset lead at the $corner corner ([file tail $::env(LEAD_NETLIST)], [file tail $::env(LEAD_SPEF)])"
puts "Arrivals in ns from the fall of rst_n and from the common point $common_name"
puts [format "%-24s %-5s %8s %8s  %s" pin edge rst_n common "cleared flop"]
if {$enable_row ne ""} {
    lassign $enable_row arrival common
    puts [format "%-24s %-5s %8.3f %8.3f" "common point, latest" fall $common 0.0]
    puts [format "%-24s %-5s %8.3f %8.3f" "B_MEN latest" fall $arrival [expr {$arrival - $common}]]
} else {
    puts [format "%-24s %-5s %8s %8s" "B_MEN latest" fall none none]
}
foreach row $address_rows {
    lassign $row pin arrival common flop edge
    if {$row eq [lindex $address_rows 0]} {
        puts [format "%-24s %-5s %8.3f %8.3f" "common point, earliest" fall $common 0.0]
    }
    puts [format "%-24s %-5s %8.3f %8.3f  %s" "[file tail $pin] earliest" $edge $arrival [expr {$arrival - $common}] $flop]
}
foreach pin $unreached {
    puts [format "%-24s %-5s %8s %8s" "[file tail $pin] earliest" - none none]
}
if {$lead ne ""} {
    puts [format "%-24s %-5s %8s %8.3f" lead "" "" $lead]
} else {
    puts [format "%-24s %-5s %8s %8s" lead "" "" none]
}
puts [format "%-24s %-5s %8s %8.3f" bound "" "" $bound]
puts ""

if {$earliest ne ""} {
    puts [format "reset_lead_address_from_common %s %.3f ns (%s, cleared by %s)" $corner $address_lead \
        [lindex $earliest 0] [lindex $earliest 3]]
}
puts [format "reset_lead_bound %s %.3f ns" $corner $bound]

# Estimate with one AND
# Without a reset path to B_MEN, the stage that drives B_MEN now (gate or
# buffer, with its wire) stands in for an AND placed at the common point. The
# wire from the common point to that AND is not counted.
if {$enable_row eq "" && $earliest ne ""} {
    set stage [get_cells -of_objects [net_driver $enable_pin]]
    set stage_delay ""
    foreach input [get_pins -of_objects $stage -filter "direction == input"] {
        set path_end [lindex [find_timing_paths -through $input -to $enable_pin -path_delay max -unconstrained \
            -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path_end eq ""} {
            continue
        }
        foreach point [get_property $path_end points] {
            if {[get_full_name [get_property $point pin]] eq [get_full_name $input]} {
                set start [get_property $point arrival]
            }
            set stop [get_property $point arrival]
        }
        if {$stage_delay eq "" || $stop - $start < $stage_delay} {
            set stage_delay [expr {$stop - $start}]
        }
    }
    if {$stage_delay ne ""} {
        set estimate [expr {$address_lead - $stage_delay}]
        puts [format "reset_lead_estimate %s: stage into B_MEN %.3f ns (%s, %s), one AND at the common point would lead by %.3f ns, bound minus that %.3f ns" \
            $corner $stage_delay [get_full_name $stage] [get_property $stage ref_name] $estimate [expr {$bound - $estimate}]]
    }
}

# Verdict
if {[llength $faults]} {
    fail "[join $faults {; }] at the $corner corner"
}
puts [format "reset_lead_lead %s %.3f ns" $corner $lead]
if {$lead < $bound} {
    fail [format "lead %.3f ns at the %s corner, below the %.3f ns of B_MEN setup and B_ADDR hold (%s earliest)" \
        $lead $corner $bound [lindex $earliest 0]]
}
puts [format "PASS reset_lead: lead %.3f ns at the %s corner, at least the %.3f ns of B_MEN setup and B_ADDR hold (%s earliest)" \
    $lead $corner $bound [lindex $earliest 0]]
