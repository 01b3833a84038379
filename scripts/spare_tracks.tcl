# Global router's gcell capacity and usage on the layers a metal fix may use

set layers {Metal2 Metal3 Metal4}

proc fail {text} {
    puts "FAIL spare_tracks: $text"
    exit 1
}

foreach name {SPARE_GRT_DB SPARE_GCELLS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set database $::env(SPARE_GRT_DB)
if {![file readable $database]} {
    fail "no readable database $database"
}

# The route stage's database keeps the gcell grid of its last global route, so
# it is read as it stands and not routed again. A new route of the placement
# without the stage's timing data would put the nets on other layers.
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$database holds no design"
}
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    fail "$database holds no gcell grid"
}
set dbu [expr {double([$block getDefUnits])}]
set columns [$grid getGridX]
set rows [$grid getGridY]
if {[llength $columns] < 2 || [llength $rows] < 2} {
    fail "the gcell grid of $database has no cells"
}

set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set out [open $::env(SPARE_GCELLS) w]
puts $out "# gcell capacity and usage of [$block getName] from $database"
puts $out [format "die,%.3f,%.3f,%.3f,%.3f" [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
    [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
puts $out "grid_x,[join [lmap x $columns { format %.3f [expr {$x / $dbu}] }] ,]"
puts $out "grid_y,[join [lmap y $rows { format %.3f [expr {$y / $dbu}] }] ,]"

# Per gcell
# Capacity is the layer's whole track count in the gcell. Usage holds the
# routes and also the tracks that the layer adjustments and the obstructions
# take away, so capacity minus usage is what the router could still assign.
foreach name $layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        fail "the technology has no $name"
    }
    set direction [string tolower [$layer getDirection]]
    set total_capacity 0
    set total_usage 0
    for {set row 0} {$row < [llength $rows]} {incr row} {
        for {set column 0} {$column < [llength $columns]} {incr column} {
            set capacity [expr {int([$grid getCapacity $layer $column $row])}]
            set usage [expr {int([$grid getUsage $layer $column $row])}]
            incr total_capacity $capacity
            incr total_usage $usage
            puts $out "gcell,$name,$direction,$column,$row,$capacity,$usage"
        }
    }
    if {$total_capacity == 0 || $total_usage == 0} {
        fail "the gcell grid of $database has no capacity or no usage on $name, so it holds no global route"
    }
    puts [format "spare_tracks: %s %s, capacity %d, usage %d, free %d track-gcells" $name $direction \
        $total_capacity $total_usage [expr {$total_capacity - $total_usage}]]
}
close $out
puts "spare_tracks: [llength $columns] x [llength $rows] gcells written to $::env(SPARE_GCELLS)"
