# Liberty models of nembus_aoa against the routed block, port by port

set limit 0.050

proc fail {text} {
    puts "FAIL views: $text"
    exit 1
}

proc read_table {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set channel [open $path]
    set figures {}
    foreach line [split [read $channel] "\n"] {
        if {[string match "#*" $line] || [llength $line] != 3} continue
        lassign $line port name value
        dict set figures "$port $name" $value
    }
    close $channel
    if {![dict size $figures]} {
        fail "$path holds no figures"
    }
    return $figures
}

# Each mode and corner's two tables must hold the same figures, and every timed
# figure of the model must lie within the limit of the block's.
foreach name {CHECK_TABLES CHECK_MODES CHECK_CORNERS} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}
set folder $::env(CHECK_TABLES)
set worst 0.0
set worst_text "no timed figure"
set misses {}
foreach mode $::env(CHECK_MODES) {
    foreach corner $::env(CHECK_CORNERS) {
        set where "in $mode mode at the $corner corner"
        set block [read_table $folder/block_${mode}_$corner.txt]
        set model [read_table $folder/model_${mode}_$corner.txt]
        set timed 0
        set local 0.0
        set local_text "no timed figure"
        dict for {key value} $block {
            if {![dict exists $model $key]} {
                lappend misses "$key $where is missing from the model"
                continue
            }
            set other [dict get $model $key]
            if {![string is double -strict $value] || ![string is double -strict $other]} {
                if {$value ne $other} {
                    lappend misses "$key $where is $other in the model and $value in the block"
                }
                continue
            }
            incr timed
            set difference [expr {abs($other - $value)}]
            if {$difference > $limit} {
                lappend misses [format "%s %s differs by %.3f ns (model %.3f, block %.3f)" \
                    $key $where $difference $other $value]
            }
            if {$difference >= $local} {
                set local $difference
                set local_text $key
            }
        }
        dict for {key value} $model {
            if {![dict exists $block $key]} {
                lappend misses "$key $where is in the model only"
            }
        }
        if {!$timed} {
            lappend misses "no timed figure $where"
        }
        if {$local >= $worst} {
            set worst $local
            set worst_text "$local_text $where"
        }
        set ports [llength [lsort -unique [lmap key [dict keys $block] { lindex $key 0 }]]]
        puts [format "views: %s mode, %s corner, %d timed figures on %d ports, worst difference %.1f ps (%s)" \
            $mode $corner $timed $ports [expr {$local * 1000}] $local_text]
    }
}

puts [format "views_worst_difference_ns %.4f (%s)" $worst $worst_text]
if {[llength $misses]} {
    foreach miss [lrange $misses 0 9] {
        puts "FAIL views: $miss"
    }
    fail "[llength $misses] figures differ by more than [expr {round($limit * 1000)}] ps or are missing"
}
puts [format "PASS views: every port of the models within %d ps of the routed block in %d modes at %d corners, worst %.1f ps" \
    [expr {round($limit * 1000)}] [llength $::env(CHECK_MODES)] [llength $::env(CHECK_CORNERS)] [expr {$worst * 1000}]]
