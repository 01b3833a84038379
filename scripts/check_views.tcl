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

# Each corner's two tables must hold the same figures, and every timed figure
# of the model must lie within the limit of the block's.
set folder $::env(CHECK_TABLES)
set worst 0.0
set worst_text "no timed figure"
set misses {}
foreach corner $::env(CHECK_CORNERS) {
    set block [read_table $folder/block_$corner.txt]
    set model [read_table $folder/model_$corner.txt]
    set timed 0
    dict for {key value} $block {
        if {![dict exists $model $key]} {
            lappend misses "$key at the $corner corner is missing from the model"
            continue
        }
        set other [dict get $model $key]
        if {![string is double -strict $value] || ![string is double -strict $other]} {
            if {$value ne $other} {
                lappend misses "$key at the $corner corner is $other in the model and $value in the block"
            }
            continue
        }
        incr timed
        set difference [expr {abs($other - $value)}]
        if {$difference > $limit} {
            lappend misses [format "%s at the %s corner differs by %.3f ns (model %.3f, block %.3f)" \
                $key $corner $difference $other $value]
        }
        if {$difference >= $worst} {
            set worst $difference
            set worst_text "$key at the $corner corner"
        }
    }
    dict for {key value} $model {
        if {![dict exists $block $key]} {
            lappend misses "$key at the $corner corner is in the model only"
        }
    }
    puts [format "views: %s corner, %d timed figures, %d ports" $corner $timed \
        [llength [lsort -unique [lmap key [dict keys $block] { lindex $key 0 }]]]]
}

puts [format "views_worst_difference_ns %.4f (%s)" $worst $worst_text]
if {[llength $misses]} {
    foreach miss [lrange $misses 0 9] {
        puts "FAIL views: $miss"
    }
    fail "[llength $misses] figures differ by more than [expr {round($limit * 1000)}] ps or are missing"
}
puts [format "PASS views: every port of the models within %d ps of the routed block, worst %.1f ps" \
    [expr {round($limit * 1000)}] [expr {$worst * 1000}]]
