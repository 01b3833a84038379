# Hand-off SDCs against the project's SDCs, port by port

set limit 0.001

proc fail {text} {
    puts "FAIL handoff_sdc: $text"
    exit 1
}

proc read_table {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set channel [open $path]
    set figures {}
    foreach line [split [read $channel] "\n"] {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        if {[llength $line] != 3} {
            fail "cannot read the line \"$line\" of $path"
        }
        lassign $line port name value
        dict set figures "$port $name" $value
    }
    close $channel
    if {![dict size $figures]} {
        fail "$path holds no figures"
    }
    return $figures
}

foreach name {CHECK_TABLES CHECK_CORNERS CHECK_MODES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}

# Both tables of a mode and corner must hold the same figures, and every slack
# of the hand-off SDC must lie within the limit of the project's.
set folder $::env(CHECK_TABLES)
set misses {}
set overall 0.0
set overall_text "no timed figure"
foreach mode $::env(CHECK_MODES) {
    foreach corner $::env(CHECK_CORNERS) {
        set project [read_table $folder/${mode}_${corner}_project.txt]
        set handoff [read_table $folder/${mode}_${corner}_handoff.txt]
        set timed 0
        set worst 0.0
        set worst_text "no timed figure"
        dict for {key value} $project {
            if {![dict exists $handoff $key]} {
                lappend misses "$key at $corner $mode is missing from the hand-off table"
                continue
            }
            set other [dict get $handoff $key]
            if {![string is double -strict $value] || ![string is double -strict $other]} {
                if {$value ne $other} {
                    lappend misses "$key at $corner $mode is $other with the hand-off SDC and $value with the project's"
                }
                continue
            }
            incr timed
            set difference [expr {abs($other - $value)}]
            if {$difference > $limit} {
                lappend misses [format "%s at %s %s differs by %.3f ps (hand-off %.6f, project %.6f)" \
                    $key $corner $mode [expr {$difference * 1000}] $other $value]
            }
            if {$difference >= $worst} {
                set worst $difference
                set worst_text $key
            }
        }
        dict for {key value} $handoff {
            if {![dict exists $project $key]} {
                lappend misses "$key at $corner $mode is missing from the project's table"
            }
        }
        if {$worst >= $overall} {
            set overall $worst
            set overall_text "$worst_text at $corner $mode"
        }
        if {!$timed} {
            lappend misses "no figure at $corner $mode is timed on both sides"
        }
        puts [format "handoff_sdc: %s %s, %d timed slacks of %d ports, worst difference %.4f ps (%s)" \
            $mode $corner $timed [llength [lsort -unique [lmap key [dict keys $project] { lindex $key 0 }]]] \
            [expr {$worst * 1000}] $worst_text]
    }
}

if {[llength $misses]} {
    foreach miss [lrange $misses 0 9] {
        puts "FAIL handoff_sdc: $miss"
    }
    fail "[llength $misses] figures differ by more than [expr {$limit * 1000}] ps or are missing"
}
puts [format "PASS handoff_sdc: every port slack of the hand-off SDCs within %g ps of the project's, worst %.4f ps (%s)" \
    [expr {$limit * 1000}] [expr {$overall * 1000}] $overall_text]
