# Release 2.3: a Via1 site kept free on every open spare pin through routing
#
# spare_access_reserve runs on the placed database before global routing and
# returns the sites. spare_access_release takes them, in the same session and
# right after detailed routing, so that the routed database and its DEF carry
# none of these obstructions.

proc spare_access_box {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc spare_access_shift {box x y} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]
}

proc spare_access_grown {box by} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]
}

proc spare_access_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {max(0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0, min($ay1, $by1) - max($ay0, $by0))}
}

# The pin's rectangles must cover the pad. It is tested at the middle of each
# cell of the grid that the pad's and the rectangles' edges make.
proc spare_access_covered {pad boxes} {
    lassign $pad px0 py0 px1 py1
    set xs [list $px0 $px1]
    set ys [list $py0 $py1]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        foreach x [list $x0 $x1] {
            if {$x > $px0 && $x < $px1} { lappend xs $x }
        }
        foreach y [list $y0 $y1] {
            if {$y > $py0 && $y < $py1} { lappend ys $y }
        }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set mx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set my [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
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

# Shapes by bucket of the grid below
proc spare_access_keys {box} {
    set size $::spare_access_bucket
    lassign $box x0 y0 x1 y1
    set keys {}
    for {set i [expr {$x0 / $size}]} {$i <= $x1 / $size} {incr i} {
        for {set j [expr {$y0 / $size}]} {$j <= $y1 / $size} {incr j} {
            lappend keys $i,$j
        }
    }
    return $keys
}

proc spare_access_add {shapes_name layer box} {
    upvar 1 $shapes_name shapes
    foreach key [spare_access_keys $box] {
        dict lappend shapes $key [list $layer $box]
    }
}

proc spare_access_clear {shapes layer box} {
    foreach key [spare_access_keys $box] {
        if {![dict exists $shapes $key]} continue
        foreach shape [dict get $shapes $key] {
            if {[lindex $shape 0] eq $layer && [spare_access_overlap [lindex $shape 1] $box] > 0} {
                return 0
            }
        }
    }
    return 1
}

set ::spare_access_bucket 5000
set ::spare_access_sites {}

proc spare_access_reserve {} {
    set sites {}
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set metal1 [$tech findLayer Metal1]
    set metal2 [$tech findLayer Metal2]
    set via1 [$tech findLayer Via1]
    set metal2_spacing [$metal2 getSpacing]
    set via1_spacing [$via1 getSpacing]

    # Single-cut Via1 of the technology with the smallest Metal2 pad, the
    # narrowest across the layer's vertical tracks first
    set vias {}
    foreach via [$tech getVias] {
        if {[$via getBottomLayer] ne $metal1 || ![$via isDefault]} continue
        set pad {}
        set cuts {}
        set top {}
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq $metal1} {
                set pad [spare_access_box $box]
            } elseif {$layer eq $via1} {
                lappend cuts [spare_access_box $box]
            } elseif {$layer eq $metal2} {
                set top [spare_access_box $box]
            }
        }
        if {[llength $cuts] != 1} continue
        lassign $top x0 y0 x1 y1
        lappend vias [list [$via getName] $pad [lindex $cuts 0] $top [expr {$x1 - $x0}] [expr {($x1 - $x0) * ($y1 - $y0)}]]
    }
    set vias [lsort -integer -index 5 $vias]
    set smallest [lindex $vias 0 5]
    set vias [lsort -integer -index 4 [lmap via $vias { expr {[lindex $via 5] == $smallest ? $via : [continue]} }]]
    if {![llength $vias]} {
        error "spare_access: the technology has no single-cut DEFAULT Via1"
    }

    # Open pins of the spare cells
    set pins {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] ne "NULL"} continue
            lappend pins $iterm
        }
    }
    if {![llength $pins]} {
        error "spare_access: no spare cell has an open pin"
    }

    # Metal2 and Via1 already there: the grid's vias and any cell's own
    set shapes [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getTechVia]
                    }
                    lassign [$sbox getViaXY] x y
                    foreach box [$via getBoxes] {
                        set layer [$box getTechLayer]
                        if {$layer eq $metal2 || $layer eq $via1} {
                            spare_access_add shapes [$layer getName] [spare_access_shift [spare_access_box $box] $x $y]
                        }
                    }
                } elseif {[$sbox getTechLayer] eq $metal2} {
                    spare_access_add shapes Metal2 [spare_access_box $sbox]
                }
            }
        }
    }
    set masters [dict create]
    set places [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [spare_access_box [$inst getBBox]]
        foreach key [spare_access_keys $box] {
            dict lappend places $key $inst
        }
        if {![dict exists $masters [$master getName]]} {
            set boxes {}
            foreach box [$master getObstructions] {
                if {[$box getTechLayer] in [list $metal2 $via1]} {
                    lappend boxes $box
                }
            }
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        if {[$box getTechLayer] in [list $metal2 $via1]} {
                            lappend boxes $box
                        }
                    }
                }
            }
            dict set masters [$master getName] $boxes
        }
        set transform [$inst getTransform]
        foreach box [dict get $masters [$master getName]] {
            set rect [$box getBox]
            $transform apply $rect
            spare_access_add shapes [[$box getTechLayer] getName] [spare_access_box $rect]
        }
    }

    # A site for each open pin
    set metal2_grid [$block findTrackGrid $metal2]
    set metal1_grid [$block findTrackGrid $metal1]
    set tracks_x [$metal2_grid getGridX]
    set tracks_y [$metal1_grid getGridY]
    set missed {}
    foreach iterm $pins {
        set inst [$iterm getInst]
        set name "[$inst getName].[[$iterm getMTerm] getName]"
        set transform [$inst getTransform]
        set boxes {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $metal1} continue
                set rect [$box getBox]
                $transform apply $rect
                lappend boxes [spare_access_box $rect]
            }
        }
        lassign [spare_access_box [$iterm getBBox]] x0 y0 x1 y1
        set centre_x [expr {($x0 + $x1) / 2}]
        set centre_y [expr {($y0 + $y1) / 2}]

        # Other pins nearby, whose access the obstruction should leave
        set neighbours {}
        set nearby {}
        foreach key [spare_access_keys [spare_access_grown [list $x0 $y0 $x1 $y1] 1000]] {
            if {[dict exists $places $key]} {
                lappend nearby {*}[dict get $places $key]
            }
        }
        foreach other_inst [lsort -unique $nearby] {
            set other_transform [$other_inst getTransform]
            foreach other [$other_inst getITerms] {
                if {$other eq $iterm || [$other getSigType] in {POWER GROUND}} continue
                foreach mpin [[$other getMTerm] getMPins] {
                    foreach box [$mpin getGeometry] {
                        if {[$box getTechLayer] ne $metal1} continue
                        set rect [$box getBox]
                        $other_transform apply $rect
                        lappend neighbours [spare_access_box $rect]
                    }
                }
            }
        }

        # Via centres on the crossings of Metal2 and Metal1 tracks, then on a
        # fine grid where no crossing fits
        set crossings {}
        foreach x $tracks_x {
            if {$x < $x0 || $x > $x1} continue
            foreach y $tracks_y {
                if {$y >= $y0 && $y <= $y1} {
                    lappend crossings [list $x $y]
                }
            }
        }
        set best {}
        foreach grid {tracks fine} {
            if {$grid eq "fine"} {
                set points {}
                for {set x $x0} {$x <= $x1} {incr x 10} {
                    for {set y $y0} {$y <= $y1} {incr y 10} {
                        lappend points [list $x $y]
                    }
                }
            } else {
                set points $crossings
            }
            foreach point $points {
                lassign $point x y
                foreach via $vias {
                    lassign $via via_name pad cut top
                    if {![spare_access_covered [spare_access_shift $pad $x $y] $boxes]} continue
                    set keep [spare_access_grown [spare_access_shift $top $x $y] $metal2_spacing]
                    if {![spare_access_clear $shapes Metal2 $keep]} continue
                    if {![spare_access_clear $shapes Via1 [spare_access_grown [spare_access_shift $cut $x $y] $via1_spacing]]} continue

                    # The router keeps its own spacing from the obstruction, so
                    # the other pins lose what lies within that of it.
                    set cost 0
                    set shadow [spare_access_grown $keep $metal2_spacing]
                    foreach other $neighbours {
                        incr cost [spare_access_overlap $shadow $other]
                    }
                    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
                    if {![llength $best] || $cost < [lindex $best 0] || ($cost == [lindex $best 0] && $distance < [lindex $best 1])} {
                        set best [list $cost $distance $via_name $x $y $keep]
                    }
                }
            }
            if {[llength $best]} break
        }
        if {![llength $best]} {
            lappend missed $name
            puts "spare_access: $name has no place for a Via1 before routing"
            continue
        }

        # The obstruction covers the Metal2 pad and its spacing. Any Via1 of
        # another net brings a Metal2 pad that must stay outside it, and that
        # keeps its cut the cut spacing away, so Via1 needs no obstruction.
        # Later sites keep their spacing from this one's pad.
        lassign $best cost distance via_name x y keep
        lassign $keep kx0 ky0 kx1 ky1
        set obstruction [odb::dbObstruction_create $block $metal2 $kx0 $ky0 $kx1 $ky1]
        spare_access_add shapes Metal2 [spare_access_grown $keep -$metal2_spacing]
        lappend sites [list $obstruction $name $via_name $keep]
    }
    puts "spare_access: [llength $sites] Via1 sites kept on [llength $pins] open spare pins by Metal2 obstructions,\
        [llength $missed] without one"
    set ::spare_access_sites $sites
    return $sites
}

# The obstructions go, once every wire has been checked against them.
proc spare_access_release {{sites {}}} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set metal2 [$tech findLayer Metal2]
    set via1 [$tech findLayer Via1]
    if {![llength $sites]} {
        set sites $::spare_access_sites
    }
    if {![llength $sites]} {
        error "spare_access: no Via1 sites were kept in this session"
    }
    set kept [dict create]
    foreach site $sites {
        spare_access_add kept Metal2 [lindex $site 3]
    }

    # Metal2 and Via1 of every routed net inside a kept site
    set crossing 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set shapes [odb::new_dbWireShapeItr]
        set shape [odb::new_dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} continue
                lassign [$shape getViaXY] x y
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {$layer ne $metal2 && $layer ne $via1} continue
                    if {![spare_access_clear $kept Metal2 [spare_access_shift [spare_access_box $box] $x $y]]} {
                        incr crossing
                        puts "spare_access: [$net getName] has a [$layer getName] shape of [$via getName] in a kept site"
                    }
                }
            } elseif {[$shape getTechLayer] eq $metal2} {
                if {![spare_access_clear $kept Metal2 [spare_access_box [$shape getBox]]]} {
                    incr crossing
                    puts "spare_access: [$net getName] has a Metal2 wire in a kept site"
                }
            }
        }
    }

    foreach site $sites {
        odb::dbObstruction_destroy [lindex $site 0]
    }
    puts "spare_access: [llength $sites] Metal2 obstructions removed, $crossing routed shapes inside them"
    set ::spare_access_sites {}
    if {$crossing > 0} {
        error "spare_access: the router put $crossing shapes into kept Via1 sites"
    }
}
