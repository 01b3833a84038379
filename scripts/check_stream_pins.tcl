# Stream pins of nembus_aoa: every east pin matches its west partner

source flow/settings.tcl

proc fail {text} {
    puts "FAIL stream_pins: $text"
    exit 1
}

proc microns {value} {
    format %.3f [expr {$value / $::dbu}]
}

# Pin shapes
# A shape is kept as its layer, its y range and its depth from the edge that
# the pin stands on, so that west and east shapes compare directly.
proc shapes {boxes edge} {
    set result {}
    foreach {layer box} $boxes {
        if {$edge eq "west"} {
            set depth [expr {[$box xMax] - $::die_west}]
            set on_edge [expr {[$box xMin] == $::die_west}]
        } else {
            set depth [expr {$::die_east - [$box xMin]}]
            set on_edge [expr {[$box xMax] == $::die_east}]
        }
        lappend result [list $layer [$box yMin] [$box yMax] $depth $on_edge]
    }
    lsort $result
}

proc describe {shapes} {
    join [lmap shape $shapes {
        lassign $shape layer bottom top depth on_edge
        string cat "$layer y [microns $bottom] to [microns $top], [microns $depth] deep" \
            [expr {$on_edge ? "" : ", off the edge"}]
    }] "; "
}

read_lef $tech_lef

set pins {}
if {[info exists ::env(CHECK_LEF)] && $::env(CHECK_LEF) ne ""} {
    if {![file readable $::env(CHECK_LEF)]} {
        fail "cannot read $::env(CHECK_LEF)"
    }
    read_lef $::env(CHECK_LEF)
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        fail "$::env(CHECK_LEF) has no macro $design"
    }
    set dbu [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
    set die_west 0
    set die_east [$master getWidth]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict lappend pins [$mterm getName] [[$box getTechLayer] getName] $box
            }
        }
    }
} elseif {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
    if {![file readable $::env(CHECK_DEF)]} {
        fail "cannot read $::env(CHECK_DEF)"
    }
    read_lef $cell_lef
    foreach lef $ram_lefs {
        read_lef $lef
    }
    read_def $::env(CHECK_DEF)
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDefUnits])}]
    set die_west [[$block getDieArea] xMin]
    set die_east [[$block getDieArea] xMax]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict lappend pins [$bterm getName] [[$box getTechLayer] getName] $box
            }
        }
    }
} else {
    fail "neither CHECK_DEF nor CHECK_LEF is set"
}

# Pairs
set pairs 0
set misses {}
dict for {name boxes} $pins {
    if {[string match sout_* $name]} {
        set partner [string replace $name 0 3 sin]
        if {![dict exists $pins $partner]} {
            lappend misses "$name has no west partner $partner"
        }
        continue
    }
    if {![string match sin_* $name]} continue
    set partner [string replace $name 0 2 sout]
    if {![dict exists $pins $partner]} {
        lappend misses "$name has no east partner $partner"
        continue
    }
    set west [shapes $boxes west]
    set east [shapes [dict get $pins $partner] east]
    incr pairs
    if {![llength $west]} {
        lappend misses "$name has no shape"
    } elseif {[lsearch -exact -index 4 $west 0] >= 0 || [lsearch -exact -index 4 $east 0] >= 0} {
        lappend misses "$name or $partner is not on its edge: [describe $west] against [describe $east]"
    } elseif {$west ne $east} {
        lappend misses "$partner ([describe $east]) differs from $name ([describe $west])"
    }
}

puts "stream_pin_pairs $pairs"
foreach miss $misses {
    puts "FAIL stream_pins: $miss"
}
if {!$pairs} {
    fail "no sin_* pins found"
}
if {[llength $misses]} {
    exit 1
}
puts "PASS stream_pins: $pairs pairs match in offset, layer and width"
