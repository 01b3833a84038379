# nembus_aoa scan chains, stitched by location after the first global placement

set block [ord::get_db_block]
set scan_enable_port [[$block findBTerm scan_en] getNet]

# Scan flops
# A flop belongs to scan when its SCE is reached from scan_en. Placement may
# already have buffered that net with buffers and inverter pairs, so the trace
# passes through any cell with a single input.
proc reaches_scan_enable {net} {
    global scan_enable_port
    while {$net ne "NULL" && [$net getName] ne [$scan_enable_port getName]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inputs [lmap iterm [[$driver getInst] getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]
        if {[llength $inputs] != 1} {
            return 0
        }
        set net [[lindex $inputs 0] getNet]
    }
    expr {$net ne "NULL"}
}

set flops {}
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [[$inst getMaster] getName] ni [dict values $scan_twin]} continue
    if {![reaches_scan_enable [$enable getNet]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}

# Synchronisers
# The reset synchroniser's two stages open chain 0, first stage then second, so
# that the first stage never ends a chain and its output keeps a single load.
set synchronizer {}
foreach entry $flops {
    set inst [lindex $entry 0]
    if {[string match -nocase *reset_sync* [$inst getName]]} {
        lappend synchronizer $inst
    }
}
set head {}
foreach first $synchronizer {
    set output [[$first findITerm Q] getNet]
    foreach second $synchronizer {
        if {$second ne $first && $output ne "NULL" && [[$second findITerm D] getNet] eq $output} {
            lappend head $first $second
        }
    }
}
set flops [lmap entry $flops {
    if {[lindex $entry 0] in $head} continue
    set entry
}]

# Chain order
# The flops are cut into eight strips from west to east, sized so that the
# chains differ by one flop at most once the synchroniser is counted in. Each
# chain climbs the west half of its strip and comes down the east half, in
# bands of 20 um crossed in turn from either side, so that it starts and ends
# near its pins on the south edge.
set band [expr {20 * [$block getDefUnits]}]
set flops [lsort -integer -index 1 $flops]
set count [expr {[llength $flops] + [llength $head]}]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set size [expr {($chain + 1) * $count / $scan_chains - $chain * $count / $scan_chains}]
    set order [expr {$chain == 0 ? $head : {}}]
    set size [expr {$size - [llength $order]}]
    set strip [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size
    set half [expr {[llength $strip] / 2}]
    foreach part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] direction {up down} {
        set keyed [lmap flop $part {
            lassign $flop inst x y
            set row [expr {$y / $band}]
            list $inst $row [expr {$row % 2 ? -$x : $x}]
        }]
        set keyed [lsort -integer -index 2 $keyed]
        set keyed [lsort -integer -index 1 [expr {$direction eq "up" ? "-increasing" : "-decreasing"}] $keyed]
        lappend order {*}[lmap entry $keyed { lindex $entry 0 }]
    }
    lappend chains $order
}

# Stitching
# Each flop's SCD takes the previous flop's Q, or a new net where Q was unused.
# scan_out leaves the tie cell that held it low in the netlist.
set chain 0
foreach order $chains {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    set link 0
    foreach inst $order {
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $previous
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "scan_link_${chain}_$link"]
        }
        set previous [$output getNet]
        incr link
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
        set tie [[lindex [$tied getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tied
    }
    puts "scan: chain $chain has [llength $order] flops"
    incr chain
}
