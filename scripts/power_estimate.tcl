# Power of a layout on the workload's activity, at the typical corner
source flow/settings.tcl

proc fail {message} {
    puts "FAIL power_estimate: $message"
    exit 1
}

# Inputs
# The layout comes as the DEF written from its database and the SPEF of its
# extracted or estimated wires.
set def $::env(POWER_DEF)
set spef $::env(POWER_SPEF)
set wires $::env(POWER_WIRES)
set saif $::env(POWER_SAIF)
set scope [split $::env(POWER_SAIF_SCOPE) /]
set sdc $::env(POWER_SDC)
set period_ns $::env(POWER_PERIOD)
set report_dir $::env(POWER_REPORT_DIR)

source scripts/power_estimate_libraries.tcl
foreach file [list $def $spef $saif $sdc $tech_lef $cell_lef {*}$ram_lefs {*}$typical_libs] {
    if {![file isfile $file]} {
        fail "$file is missing"
    }
}

# Layout at the typical corner
read_lef $tech_lef
read_lef $cell_lef
foreach lef $ram_lefs {
    read_lef $lef
}
foreach lib $typical_libs {
    read_liberty $lib
}
read_def $def

# Clock and ports
# The functional SDC gives the clock and the ports' drivers and loads.
read_sdc $sdc
set clock [get_clocks -quiet clk]
if {$clock eq ""} {
    fail "$sdc defines no clock clk"
}
set sdc_period [get_property $clock period]
if {abs($sdc_period - $period_ns) > 1e-6} {
    fail "$sdc sets clk to $sdc_period ns, not $period_ns ns"
}
set clock_port [get_full_name [lindex [get_property $clock sources] 0]]

# Before the tree is built the clock port's net reaches the registers itself,
# and a propagated clock would arrive there with a slew of nanoseconds. The
# clock then stays ideal, with the mean slew at the register clock pins of
# 2.3's routed tree at the typical corner (46 ps).
set clock_net [get_nets -quiet $clock_port]
if {$clock_net eq ""} {
    fail "the clock port $clock_port has no net"
}
set clock_net [get_full_name $clock_net]
set tree_built 1
foreach pin [all_registers -clock_pins] {
    if {[get_full_name [get_nets -of_objects $pin]] eq $clock_net} {
        set tree_built 0
        break
    }
}
if {$tree_built} {
    set_propagated_clock [all_clocks]
    set clock_kind "propagated clock"
} else {
    set_clock_transition 0.046 $clock
    set clock_kind "ideal clock, no tree"
}

# Parasitics
read_spef $spef

# Activity file
# The simulator writes one line a net under the bench's instance, with its high
# time (T1) and toggle count (TC) over the whole run. The file and the design
# escape brackets and dots each in their own way, so names are compared
# without backslashes.
set units {fs 1e-6 ps 1e-3 ns 1.0 us 1e3}
set duration 0
set timescale_ns 0
set stack {}
set channel [open $saif]
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
        lappend stack [string map {\\ {}} $name]
    } elseif {[regexp {^\((\S+)\s+\(T0 \d+\)\s*\(T1 (\d+)\)\s*\(TX \d+\)\s*\(TC (\d+)\)} $line -> name high count]} {
        if {[lsearch -all -inline -not -exact $stack {}] eq $scope} {
            set activity([string map {\\ {}} $name]) [list $count $high]
        }
    } elseif {[regexp {^\(DURATION\s+(\d+)\)} $line -> ticks]} {
        set duration $ticks
    } elseif {[regexp {^\(TIMESCALE\s+(\d+)\s*(\w+)\)} $line -> scale unit] && [dict exists $units $unit]} {
        set timescale_ns [expr {$scale * [dict get $units $unit]}]
    } elseif {[regexp {^\((SAIFILE|NET)$} $line]} {
        lappend stack {}
    } elseif {$line eq ")"} {
        set stack [lrange $stack 0 end-1]
    }
}
close $channel
set file_nets [array size activity]
if {$file_nets == 0} {
    fail "$saif has no net under [join $scope /]"
}
set run_ns [expr {$duration * $timescale_ns}]
if {$run_ns <= 0} {
    fail "$saif gives no run length"
}

# The activity must come from a run at this clock period.
if {![info exists activity($clock_port)]} {
    fail "$saif has no activity for the clock port $clock_port"
}
set clock_toggles [lindex $activity($clock_port) 0]
set run_period [expr {2.0 * $run_ns / max($clock_toggles, 1)}]
if {abs($run_period - $period_ns) > 0.01 * $period_ns} {
    fail "the clock in $saif has a period of [format %.3f $run_period] ns, not $period_ns ns"
}

# Annotation
# Every pin of a net takes the net's toggle rate (per ns) and share of time
# high. Pins on nets that the file does not name keep the activity that
# propagates from their inputs, and are counted.
set pins 0
set missing {}
set design_nets {}
foreach net [get_nets *] {
    set name [string map {\\ {}} [get_full_name $net]]
    dict set design_nets $name 1
    set net_pins [get_pins -quiet -of_objects $net]
    incr pins [llength $net_pins]
    if {[llength $net_pins] == 0} {
        continue
    }
    if {![info exists activity($name)]} {
        foreach pin $net_pins {
            lappend missing [get_full_name $pin]
        }
        continue
    }
    lassign $activity($name) count high
    set_power_activity -pins $net_pins -density [expr {$count / $run_ns}] \
        -duty [expr {$high * $timescale_ns / $run_ns}]
}
foreach port [get_ports -quiet *] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {$name ne $clock_port && [get_property $port direction] eq "input" && [info exists activity($name)]} {
        lassign $activity($name) count high
        set_power_activity -input_ports $port -density [expr {$count / $run_ns}] \
            -duty [expr {$high * $timescale_ns / $run_ns}]
    }
}
set stray 0
foreach name [array names activity] {
    if {![dict exists $design_nets $name]} {
        incr stray
    }
}

set channel [open $report_dir/unannotated.txt w]
puts $channel [join $missing \n]
close $channel

set unannotated [llength $missing]
set unannotated_pct [expr {$pins > 0 ? 100.0 * $unannotated / $pins : 100.0}]
set stray_pct [expr {100.0 * $stray / $file_nets}]
puts [format "unannotated_pins %d of %d (%.2f%%)" $unannotated $pins $unannotated_pct]
puts [format "file_nets_not_in_design %d of %d (%.2f%%)" $stray $file_nets $stray_pct]

# A file of another design or another stage names too few of these nets, or
# too many others.
set unannotated_max_pct $::env(POWER_UNANNOTATED_MAX_PCT)
if {$pins == 0 || $unannotated_pct > $unannotated_max_pct} {
    fail [format "%d of %d pins (%.2f%%) have no activity in %s, more than %s%%" \
        $unannotated $pins $unannotated_pct $saif $unannotated_max_pct]
}
if {$stray_pct > $unannotated_max_pct} {
    fail [format "%d of %d nets of %s (%.2f%%) are not in the design, more than %s%%" \
        $stray $file_nets $saif $stray_pct $unannotated_max_pct]
}

# Power
report_power -digits 4
report_power -digits 6 -format json > $report_dir/power.json

set channel [open $report_dir/power.json]
set text [read $channel]
close $channel
set groups {}
foreach {-> group internal switching leakage total} [regexp -all -inline \
    {"(\w+)":\s*\{\s*"internal":\s*([-+.eE0-9]+),\s*"switching":\s*([-+.eE0-9]+),\s*"leakage":\s*([-+.eE0-9]+),\s*"total":\s*([-+.eE0-9]+)\s*\}} $text] {
    dict set groups [string tolower $group] [list $internal $switching $leakage $total]
}
foreach group {total sequential combinational clock macro} {
    if {![dict exists $groups $group]} {
        fail "the power report has no $group figure"
    }
}
lassign [dict get $groups total] internal switching leakage total
if {!($total > 0)} {
    fail "the power report gives a total of $total W"
}

puts [format "power_mw total %.3f internal %.3f switching %.3f leakage %.4f" \
    [expr {1e3 * $total}] [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}]]
foreach group {sequential combinational clock macro} {
    lassign [dict get $groups $group] internal switching leakage total
    puts [format "power_group_mw %s total %.3f internal %.3f switching %.3f leakage %.4f" $group \
        [expr {1e3 * $total}] [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}]]
}
puts [format "PASS power_estimate: %.3f mW at %s ns, typical corner, %s, wires %s" \
    [expr {1e3 * [lindex [dict get $groups total] 3]}] $period_ns $clock_kind $wires]
