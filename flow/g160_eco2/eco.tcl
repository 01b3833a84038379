# nembus_aoa release 2.2 ECO: the read enable gated by the reset, in metal
#
# A scratch session on the 2.1 routed DEF. It rewires spare cells by query,
# turns every other net into a special net with its wires as they are, routes
# the changed nets alone on Metal2 to Metal4, and writes that DEF with the
# record of the change. flow/g160_eco2/splice.py puts the changed nets into
# the 2.1 DEF, and flow/g160_eco2/final.tcl makes the database from it.
source flow/settings.tcl
source flow/g160_spares/settings.tcl
source flow/g160_eco2/settings.tcl

# The slow corner's Liberty tells registers from logic in the queries.
foreach lib [dict get $corner_libs slow] {
    read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $ram_lefs {
    read_lef $lef
}
read_def $eco_start

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
file mkdir $eco_dir/reports

proc eco_error {message} {
    error "eco2: $message"
}

proc plain {name} {
    string map {\\ {}} $name
}

proc um {value} {
    format %.2f [expr {$value / double($::dbu)}]
}

proc pin_name {iterm} {
    return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc centre {object} {
    set box [$object getBBox]
    if {[llength $box] == 4} {
        lassign $box x0 y0 x1 y1
    } else {
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
    }
    list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# Connections, each printed
set changed_nets {}

proc note_net {net} {
    if {$net ne "NULL" && [lsearch -exact $::changed_nets [$net getName]] < 0} {
        lappend ::changed_nets [$net getName]
    }
}

proc break_pin {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return
    }
    note_net $net
    puts "eco2: break [pin_name $iterm] from [plain [$net getName]]"
    $iterm disconnect
}

proc make_pin {iterm net} {
    break_pin $iterm
    note_net $net
    puts "eco2: make [pin_name $iterm] to [plain [$net getName]]"
    $iterm connect $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $::eco_net_prefix$name]
    if {$net eq "NULL"} {
        eco_error "net $::eco_net_prefix$name exists already"
    }
    $net setSigType SIGNAL
    note_net $net
    return $net
}

# The read port
set ram {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $eco_ram_master} {
        lappend ram $inst
    }
}
if {[llength $ram] != 1} {
    eco_error "[llength $ram] instances of $eco_ram_master, expected one"
}
set enable_pin [$ram findITerm $eco_enable_pin]
set enable_net [$enable_pin getNet]
if {$enable_net eq "NULL"} {
    eco_error "[pin_name $enable_pin] has no net"
}
puts "eco2: read port [plain [$ram getName]], [pin_name $enable_pin] on [plain [$enable_net getName]]"

# The synchronised reset and its buffer tree
# Logic that reads the reset (an inverter for the clock gate's enable) ends a branch.
lassign $eco_reset_source source_name source_pin
set source [$block findInst $source_name]
if {$source eq "NULL"} {
    eco_error "no instance $source_name"
}
set reset_root [[$source findITerm $source_pin] getNet]
set tree_depth [dict create [$reset_root getName] 0]
set queue [list $reset_root]
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} continue
        set outputs [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
        set inputs [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
        if {[llength $inputs] != 1 || [llength $outputs] != 1} continue
        if {![string match *buf* [$master getName]]} continue
        set next [[lindex $outputs 0] getNet]
        if {$next ne "NULL" && ![dict exists $tree_depth [$next getName]]} {
            dict set tree_depth [$next getName] [expr {[dict get $tree_depth [$net getName]] + 1}]
            lappend queue $next
        }
    }
}
puts "eco2: reset tree from [plain $source_name]/$source_pin, [dict size $tree_depth] nets"

# Registers of the read address
# Back from every address pin through the logic to the registers that start it.
set address_registers {}
set seen {}
set queue {}
foreach iterm [$ram getITerms] {
    if {[string match $eco_address_pins [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
    }
}
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential]} {
        if {[lsearch -exact $address_registers $inst] < 0} {
            lappend address_registers $inst
        }
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
}

# Branches by unit, each register with its reset pin on the tree
set branches [dict create]
foreach register $address_registers {
    set name [plain [$register getName]]
    set reset [$register findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL" || ![dict exists $tree_depth [[$reset getNet] getName]]} {
        eco_error "address register $name has no reset from the tree"
    }
    set unit [lindex [split $name .] 0]
    dict lappend branches $unit $register
}
dict for {unit registers} $branches {
    puts "eco2: [llength $registers] address registers in $unit: [join [lsort [lmap r $registers { plain [$r getName] }]] {, }]"
}

# Spare cells
proc spare_unit {name} {
    foreach {unit groups patterns} $::spare_units {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $unit
            }
        }
    }
    eco_error "no spare unit serves $name"
}

# A spare is free while its inputs are on its group's ties and its output is open.
proc free_spares {unit kind} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![string match "spare_${unit}_*_$kind" [$inst getName]]} continue
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                if {[$iterm getNet] eq "NULL" || ![regexp {^spare_.*_(high|low)$} [[$iterm getNet] getName]]} {
                    set free 0
                }
            } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set free 0
            }
        }
        if {$free} {
            lappend found $inst
        }
    }
    return $found
}

# Pin access
# A spare's output has never been routed to, so the 2.1 wires may run over it,
# and those wires are held. A spare counts only if each pin that it will use has
# a place for a Via1 whose Metal1 pad lies inside the pin and whose Metal2 pad
# and cut keep their spacing from the held wires.
set metal1 [$tech findLayer Metal1]
set metal2 [$tech findLayer Metal2]
set via1 [$tech findLayer Via1]
set via1_types {}
foreach via [$tech getVias] {
    if {[$via getBottomLayer] ne $metal1 || ![$via isDefault]} continue
    set boxes [dict create]
    foreach box [$via getBoxes] {
        dict set boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend via1_types $boxes
}
set metal2_spacing 210
set via1_spacing 220

proc pin_metal1 {iterm} {
    set boxes {}
    set transform [[$iterm getInst] getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $::metal1} continue
            set rect [$box getBox]
            $transform apply $rect
            lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $boxes
}

# A pad lies inside the pin when the pin's rectangles cover it, checked on the
# grid of the rectangles' own edges.
proc covered {pad boxes} {
    lassign $pad px0 py0 px1 py1
    set xs [list $px0 $px1]
    set ys [list $py0 $py1]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 > $px0 && $x0 < $px1} { lappend xs $x0 }
        if {$x1 > $px0 && $x1 < $px1} { lappend xs $x1 }
        if {$y0 > $py0 && $y0 < $py1} { lappend ys $y0 }
        if {$y1 > $py0 && $y1 < $py1} { lappend ys $y1 }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set mx [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2.0}]
            set my [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2.0}]
            set hit 0
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$mx >= $x0 && $mx <= $x1 && $my >= $y0 && $my <= $y1} {
                    set hit 1
                    break
                }
            }
            if {!$hit} {
                return 0
            }
        }
    }
    return 1
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc grown {box by} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]
}

# Metal2 and Via1 shapes of the other nets' wires in a window
proc held_shapes {window skipped} {
    set found {}
    foreach net [$::block getNets] {
        if {[lsearch -exact $skipped [$net getName]] >= 0} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set box [$wire getBBox]
        if {$box eq "NULL" || ![overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $window]} continue
        set shapes [odb::new_dbWireShapeItr]
        set shape [odb::new_dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} continue
                lassign [$shape getViaXY] x y
                foreach part [$via getBoxes] {
                    set layer [$part getTechLayer]
                    if {$layer ne $::metal2 && $layer ne $::via1} continue
                    lappend found [list [$layer getName] [expr {[$part xMin] + $x}] [expr {[$part yMin] + $y}] \
                        [expr {[$part xMax] + $x}] [expr {[$part yMax] + $y}]]
                }
            } elseif {[$shape getTechLayer] eq $::metal2} {
                set box [$shape getBox]
                lappend found [list Metal2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $found
}

proc pin_open {iterm skipped} {
    set pin [pin_metal1 $iterm]
    set box [$iterm getBBox]
    set window [grown [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1000]
    set shapes [held_shapes $window $skipped]
    foreach via $::via1_types {
        foreach {x0 y0 x1 y1} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] break
        for {set x $x0} {$x <= $x1} {incr x 10} {
            for {set y $y0} {$y <= $y1} {incr y 10} {
                lassign [dict get $via Metal1] a0 b0 a1 b1
                if {![covered [list [expr {$a0 + $x}] [expr {$b0 + $y}] [expr {$a1 + $x}] [expr {$b1 + $y}]] $pin]} continue
                set free 1
                foreach {layer spacing} [list Metal2 $::metal2_spacing Via1 $::via1_spacing] {
                    lassign [dict get $via $layer] a0 b0 a1 b1
                    set pad [grown [list [expr {$a0 + $x}] [expr {$b0 + $y}] [expr {$a1 + $x}] [expr {$b1 + $y}]] $spacing]
                    foreach shape $shapes {
                        if {[lindex $shape 0] eq $layer && [overlaps $pad [lrange $shape 1 4]]} {
                            set free 0
                            break
                        }
                    }
                    if {!$free} break
                }
                if {$free} {
                    return 1
                }
            }
        }
    }
    return 0
}

# The nearest spare whose pins are open; its group's tie nets are routed anew,
# so their wires do not count.
proc nearest {insts point pins} {
    foreach entry [lsort -integer -index 1 [lmap inst $insts { list $inst [distance [centre $inst] $point] }]] {
        set inst [lindex $entry 0]
        set group [regsub {_[a-z0-9]+$} [$inst getName] {}]
        set shut {}
        foreach pin $pins {
            if {![pin_open [$inst findITerm $pin] [list ${group}_high ${group}_low]]} {
                lappend shut $pin
            }
        }
        if {[llength $shut] == 0} {
            return $inst
        }
        puts "eco2: [$inst getName] passed over, no free Via1 place on [join $shut {, }] under the held wires"
    }
    return NULL
}

set record [open $eco_dir/eco_spares.csv w]
puts $record "# nembus_aoa release 2.2 used spares, written by flow/g160_eco2/eco.tcl"
puts $record "instance,kind,master,role,pin,net"

proc record_spare {inst kind role} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        puts $::record [join [list [$inst getName] $kind [[$inst getMaster] getName] $role \
            [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [plain [$net getName]]}]] ,]
    }
}

# Tap of each branch on the tree: the net that serves most of its registers,
# the shallower one on a tie
set taps [dict create]
dict for {unit registers} $branches {
    set counts [dict create]
    foreach register $registers {
        dict incr counts [[[$register findITerm RESET_B] getNet] getName]
    }
    set ranked [lsort -command {apply {{a b} {
        set by_count [expr {[lindex $b 1] - [lindex $a 1]}]
        expr {$by_count != 0 ? $by_count : [lindex $a 2] - [lindex $b 2]}
    }}} [lmap {net count} $counts { list $net $count [dict get $tree_depth $net] }]]
    dict set taps $unit [$block findNet [lindex $ranked 0 0]]
}

# Read enable
# B_MEN leaves the enable net for the AND's output. The AND takes the enable
# and the reset of the write address's branch, ahead of its delay cells.
set ram_unit [spare_unit [plain [$ram getName]]]
set gates [free_spares $ram_unit $eco_gate_kind]
if {[llength $gates] == 0} {
    eco_error "no free $eco_gate_kind spare in $ram_unit"
}
set gate [nearest $gates [centre $enable_pin] [lrange $eco_gate_pins 0 2]]
if {$gate eq "NULL"} {
    eco_error "no $eco_gate_kind spare in $ram_unit has open pins"
}
set gate_unit {}
foreach unit [dict keys $branches] {
    if {[spare_unit $unit.x] eq $ram_unit} {
        set gate_unit $unit
    }
}
if {$gate_unit eq ""} {
    eco_error "no address register shares the spare unit $ram_unit of the read port"
}
set gate_reset [dict get $taps $gate_unit]
lassign $eco_gate_pins gate_a gate_b gate_x
puts "eco2: read enable gate [$gate getName], [expr {[distance [centre $gate] [centre $enable_pin]] / double($dbu)}] um from [pin_name $enable_pin]"

set gated [new_net b_men]
make_pin $enable_pin $gated
make_pin [$gate findITerm $gate_x] $gated
make_pin [$gate findITerm $gate_a] $enable_net
make_pin [$gate findITerm $gate_b] $gate_reset
record_spare $gate $eco_gate_kind "read enable gated by the reset"

# Delayed reset branches
lassign $eco_delay_pins delay_in delay_out
dict for {unit registers} $branches {
    set points [lmap register $registers { centre $register }]
    set cx [expr {round([tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / double([llength $points]))}]
    set cy [expr {round([tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / double([llength $points]))}]
    set candidates {}
    foreach {spare_group groups patterns} $spare_units {
        lappend candidates {*}[free_spares $spare_group $eco_delay_kind]
    }
    set chain {}
    for {set i 0} {$i < $eco_delay_cells} {incr i} {
        set cell [nearest $candidates [list $cx $cy] $eco_delay_pins]
        if {$cell eq "NULL"} {
            eco_error "$unit has no more delay spares with open pins"
        }
        lappend chain $cell
        set candidates [lsearch -all -inline -not -exact $candidates $cell]
    }

    # The cell nearer the tap's driver comes first.
    set tap [dict get $taps $unit]
    set driver [centre [[$tap getFirstOutput] getInst]]
    set chain [lmap entry [lsort -integer -decreasing -index 1 [lmap cell $chain { list $cell [distance [centre $cell] $driver] }]] {
        lindex $entry 0
    }]
    set chain [lreverse $chain]
    puts "eco2: $unit reset branch through [join [lmap cell $chain { $cell getName }] { and }], tap [plain [$tap getName]]"

    set input $tap
    set index 0
    foreach cell $chain {
        make_pin [$cell findITerm $delay_in] $input
        if {$index == [llength $chain] - 1} {
            set input [new_net reset_$unit]
        } else {
            set input [new_net reset_${unit}_$index]
        }
        make_pin [$cell findITerm $delay_out] $input
        incr index
    }
    foreach register $registers {
        make_pin [$register findITerm RESET_B] $input
    }
    foreach cell $chain {
        record_spare $cell $eco_delay_kind "delayed reset of the $unit address registers"
    }
}
close $record

set changed [open $eco_dir/eco_nets.txt w]
foreach name $changed_nets {
    puts $changed $name
}
close $changed
puts "eco2: [llength $changed_nets] nets changed: [join [lmap name $changed_nets { plain $name }] {, }]"

# Via1 of the changed nets
# Each Via1 carries a Metal1 pad, so one that the router adds or removes
# changes Metal1 unless its pad lies inside the pin's Metal1.
proc pad_of {via x y} {
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $::metal1} {
            return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
    }
    eco_error "via [$via getName] has no Metal1 box"
}

proc via1_of {names} {
    set found [dict create]
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        set shapes [odb::new_dbWireShapeItr]
        set shape [odb::new_dbShape]
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {![$shape isVia]} continue
            set via [$shape getTechVia]
            if {$via eq "NULL" || [$via getBottomLayer] ne $::metal1} continue
            lassign [$shape getViaXY] x y
            dict set found "$x $y [$via getName]" [list $name $via $x $y]
        }
    }
    return $found
}

# The pin under a Via1, among the pins of the nets that it joined or joins
proc pin_under {x y names} {
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            foreach box [pin_metal1 $iterm] {
                lassign $box x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    return $iterm
                }
            }
        }
    }
    return NULL
}

# The pins under the old Via1 are found after the edits, so a pin that moved
# to a new net is still found among the changed nets.
set vias_before [via1_of $changed_nets]

# Held nets
# Every other net becomes special with its wires as they are, so the router
# sees them as fixed shapes and moves none of them.
set held 0
set shape_count 0
set held_wires {}
foreach net [$block getNets] {
    if {[lsearch -exact $changed_nets [$net getName]] >= 0} continue
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        lappend held_wires $swire
        set shapes [odb::new_dbWireShapeItr]
        set shape [odb::new_dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    odb::dbSBox_create $swire [$shape getVia] $x $y NONE
                } else {
                    odb::dbSBox_create $swire $via $x $y NONE
                }
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr shape_count
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco2: $held nets held as special nets, $shape_count shapes"

# Changed nets lose their old wires but keep each Via1 on a pin, on the net
# that the pin is on now, so that a pin whose net changes keeps its Via1 and the
# router joins it from Metal2.
set seeds [dict create]
dict for {key entry} $vias_before {
    lassign $entry name via x y
    set pin [pin_under $x $y $changed_nets]
    if {$pin eq "NULL"} continue
    dict lappend seeds [[$pin getNet] getName] [list $via $x $y [pin_name $pin] $name]
}
set start_length [dict create]
foreach name $changed_nets {
    set net [$block findNet $name]
    dict set start_length $name 0
    if {[$net getWire] ne "NULL"} {
        dict set start_length $name [[$net getWire] getLength]
        odb::dbWire_destroy [$net getWire]
    }
}
set seeded 0
dict for {name vias} $seeds {
    set wire [odb::dbWire_create [$block findNet $name]]
    set encoder [odb::new_dbWireEncoder]
    $encoder begin $wire
    foreach entry $vias {
        lassign $entry via x y pin old
        $encoder newPath $metal1 ROUTED
        $encoder addPoint $x $y
        $encoder addTechVia $via
        if {$old ne $name} {
            puts "eco2: Via1 of $pin at [um $x] [um $y] kept, now on [plain $name]"
        }
        incr seeded
    }
    $encoder end
}
puts "eco2: $seeded Via1 kept on their pins for the router"

# Routing of the changed nets
source $rc_file
set_routing_layers -signal $eco_bottom_layer-$eco_top_layer
global_route -congestion_report_file $eco_dir/reports/eco_congestion.rpt -verbose
detailed_route \
    -output_drc $eco_dir/reports/eco_drt_violations.rpt \
    -bottom_routing_layer $eco_bottom_layer \
    -top_routing_layer $eco_top_layer \
    -verbose 1
if {[file exists $eco_dir/reports/eco_drt_violations.rpt] && [file size $eco_dir/reports/eco_drt_violations.rpt] > 0} {
    eco_error "routing left violations, see $eco_dir/reports/eco_drt_violations.rpt"
}
if {[check_antennas -report_file $eco_dir/reports/eco_antennas.rpt] > 0} {
    eco_error "antenna violations on the changed nets, see $eco_dir/reports/eco_antennas.rpt"
}

# Via1 report
set vias_after [via1_of $changed_nets]
set via_report [open $eco_dir/reports/eco_via1.rpt w]
puts $via_report "change x_um y_um via net pin pad_inside_pin"
set outside 0
set changes 0
foreach {change from other} [list removed $vias_before $vias_after added $vias_after $vias_before] {
    dict for {key entry} $from {
        if {[dict exists $other $key]} continue
        lassign $entry name via x y
        set pin [pin_under $x $y $changed_nets]
        if {$pin eq "NULL"} {
            set inside no
            set pin_text "-"
        } else {
            set inside [expr {[covered [pad_of $via $x $y] [pin_metal1 $pin]] ? "yes" : "no"}]
            set pin_text [pin_name $pin]
        }
        if {$inside ne "yes"} {
            incr outside
        }
        incr changes
        set line "$change [um $x] [um $y] [$via getName] [plain $name] $pin_text $inside"
        puts $via_report $line
        puts "eco2: Via1 $line"
    }
}
set kept [llength [lmap key [dict keys $vias_before] { expr {[dict exists $vias_after $key] ? $key : [continue]} }]]
puts $via_report "# $kept Via1 kept, $changes added or removed, $outside with the Metal1 pad outside the pin"
close $via_report
puts "eco2: Via1 of the changed nets: $kept kept, $changes added or removed, $outside with the pad outside the pin"

# Wire length of each changed net
set lengths [open $eco_dir/reports/eco_nets.rpt w]
puts $lengths "net length_um start_length_um pins"
set total 0
set total_start 0
foreach name $changed_nets {
    set net [$block findNet $name]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    puts $lengths "[plain $name] [um $length] [um [dict get $start_length $name]] [llength [$net getITerms]]"
    incr total $length
    incr total_start [dict get $start_length $name]
}
puts $lengths "# [llength $changed_nets] nets, [um $total] um routed, [um $total_start] um in the start layout"
puts "eco2: [llength $changed_nets] nets, [um $total] um routed against [um $total_start] um in the start layout"
close $lengths

# The held wires are the start's and the splice takes them from there. Some of
# them cannot be written as special wires (a patch of one grid unit), so they
# are dropped before the DEF of the changed nets is written.
foreach swire $held_wires {
    odb::dbSWire_destroy $swire
}
write_def $eco_dir/eco_routed.def
puts "eco2: done, [llength $changed_nets] nets routed, [llength [dict keys $branches]] reset branches"
