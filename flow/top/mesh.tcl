# Supply mesh on M8 and M9

# Fill in the M8 and M9 mesh to the given pitch between the straps that the power grid laid at three times that
# pitch, with vias at every crossing of one net. The mesh carries no signals, so this changes no routed wire.
proc densify_supply_mesh {pitch {keep_outs {}}} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    set step [expr {round($pitch * $dbu)}]
    set die [$block getDieArea]
    set added_straps 0
    set added_vias 0
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        set swire [lindex [$net getSWires] 0]

        # Sort the net's straps and vias by layer
        set straps [dict create M7 {} M8 {} M9 {}]
        set vias [dict create]
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via ne "NULL"} {
                        set bottom [[$via getBottomLayer] getName]
                        if {$bottom in {M7 M8} && ![dict exists $vias $bottom]} {
                            set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
                            set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
                            lassign [$box getViaXY] origin_x origin_y
                            dict set vias $bottom [list $via [expr {$centre_x - $origin_x}] [expr {$centre_y - $origin_y}]]
                        }
                    }
                    continue
                }
                set layer [[$box getTechLayer] getName]
                if {[dict exists $straps $layer]} {
                    dict lappend straps $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        foreach bottom {M7 M8} {
            if {![dict exists $vias $bottom]} {
                error "mesh: $name has no via above $bottom to copy"
            }
        }

        # Add M8 straps (horizontal) and M9 straps (vertical) between the existing ones
        foreach layer {M8 M9} {
            set horizontal [expr {$layer eq "M8"}]
            set existing [dict get $straps $layer]
            set centres [lmap box $existing {
                expr {$horizontal ? ([lindex $box 1] + [lindex $box 3]) / 2 : ([lindex $box 0] + [lindex $box 2]) / 2}
            }]
            set new {}
            foreach box $existing centre $centres {
                lassign $box x0 y0 x1 y1
                foreach shift [list [expr {-2 * $step}] [expr {-$step}] $step [expr {2 * $step}]] {
                    set target [expr {$centre + $shift}]
                    if {$target in $centres} {
                        continue
                    }
                    if {$horizontal} {
                        set half [expr {($y1 - $y0) / 2}]
                        if {$target - $half < [$die yMin] || $target + $half > [$die yMax]} {
                            continue
                        }
                        set box [list $x0 [expr {$target - $half}] $x1 [expr {$target + $half}]]
                    } else {
                        set half [expr {($x1 - $x0) / 2}]
                        if {$target - $half < [$die xMin] || $target + $half > [$die xMax]} {
                            continue
                        }
                        set box [list [expr {$target - $half}] $y0 [expr {$target + $half}] $y1]
                    }
                    lappend centres $target
                    lappend new $box
                }
            }
            if {[dict exists $keep_outs $layer]} {
                set new [clip_straps $new [dict get $keep_outs $layer] $horizontal]

                # Drop a cut piece that crosses no strap of the net on M7 or M9, which would be left unconnected
                set others [concat [dict get $straps M7] [dict get $straps M9]]
                set new [lmap box $new {expr {[overlaps_any $box $others] ? $box : [continue]}}]
            }
            foreach box $new {
                odb::dbSBox_create $swire [$tech findLayer $layer] {*}$box STRIPE
                incr added_straps
            }
            dict set straps ${layer}_new $new
        }

        # Put a via array at each crossing that has a new strap in it
        foreach {lower upper bottom} {M7 M8 M7 M8 M9 M8} {
            lassign [dict get $vias $bottom] via offset_x offset_y
            set lower_all [concat [dict get $straps $lower] [expr {[dict exists $straps ${lower}_new] ? [dict get $straps ${lower}_new] : {}}]]
            set upper_all [concat [dict get $straps $upper] [dict get $straps ${upper}_new]]
            set lower_new [expr {[dict exists $straps ${lower}_new] ? [dict get $straps ${lower}_new] : {}}]
            set upper_new [dict get $straps ${upper}_new]
            foreach a $lower_all {
                foreach b $upper_all {
                    if {$a ni $lower_new && $b ni $upper_new} {
                        continue
                    }
                    set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
                    set y0 [expr {max([lindex $a 1], [lindex $b 1])}]
                    set x1 [expr {min([lindex $a 2], [lindex $b 2])}]
                    set y1 [expr {min([lindex $a 3], [lindex $b 3])}]
                    if {$x0 >= $x1 || $y0 >= $y1} {
                        continue
                    }
                    set centre_x [expr {($x0 + $x1) / 2}]
                    set centre_y [expr {($y0 + $y1) / 2}]
                    odb::dbSBox_create $swire $via [expr {$centre_x - $offset_x}] [expr {$centre_y - $offset_y}] STRIPE
                    incr added_vias
                }
            }
        }
    }
    puts "Supply mesh: $added_straps M8 and M9 straps and $added_vias via arrays added at a $pitch um pitch"

    strap_macro_pins
}

# Add M7 straps beside the middle of each hardened block's M6 supply pins, with vias to the pins and to M8
# Sign-off feeds a block's supply pin at the middle of each pin shape, and the thin M6 pin carries the current from
# there to the nearest M7 strap of its net. The grid's M7 pattern repeats at 10.8 um and is not symmetric about the
# spine, so in one column that middle lies on a strap and in the mirrored column 4 um from it. Each net gets a
# strap within reach on either side of the middle, on an M7 track and a gap away from every other M7 shape.
proc strap_macro_pins {{reach 1.5} {gap 0.288}} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    set m7 [$tech findLayer M7]
    set reach [expr {round($reach * $dbu)}]
    set gap [expr {round($gap * $dbu)}]
    set centred [expr {round(0.1 * $dbu)}]
    lassign [[$block findTrackGrid $m7] getGridPatternX 0] track_origin track_count track_step

    # Collect the M7 and M8 straps of both nets and the vias to copy
    set straps [dict create]
    set vias [dict create]
    set occupied {}
    foreach name {VDD VSS} {
        dict set straps $name.M7 {}
        dict set straps $name.M8 {}
        foreach wire [[$block findNet $name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} {
                        continue
                    }
                    set bottom [[$via getBottomLayer] getName]
                    if {$bottom in {M6 M7} && ![dict exists $vias $name $bottom]} {
                        lassign [$box getViaXY] origin_x origin_y
                        set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
                        set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
                        dict set vias $name $bottom [list $via [expr {$centre_x - $origin_x}] [expr {$centre_y - $origin_y}]]
                    }
                    continue
                }
                set layer [[$box getTechLayer] getName]
                if {$layer in {M7 M8}} {
                    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    dict lappend straps $name.$layer $rect
                    if {$layer eq "M7"} {
                        lappend occupied $rect
                    }
                }
            }
        }
        foreach bottom {M6 M7} {
            if {![dict exists $vias $name $bottom]} {
                error "mesh: $name has no via above $bottom to copy"
            }
        }
    }

    # Find the middle of each block's M6 supply pins
    set pins {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set transform [$inst getTransform]
        foreach name {VDD VSS} {
            set iterm [$inst findITerm $name]
            if {$iterm eq "NULL"} {
                continue
            }
            set rects {}
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach geometry [$mpin getGeometry] {
                    if {[$geometry isVia] || [[$geometry getTechLayer] getName] ne "M6"} {
                        continue
                    }
                    set rect [odb::Rect]
                    $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
                    $transform apply $rect
                    lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                }
            }
            if {[llength $rects]} {
                set box [$inst getBBox]
                lappend pins [list $name $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $rects]
            }
        }
    }

    # Keep clear of the top's signal wires on M7
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        set shapes [odb::dbWireShapeItr]
        $shapes begin [$net getWire]
        set shape [odb::dbShape]
        while {[$shapes next $shape]} {
            if {![$shape isVia] && [$shape getTechLayer] eq $m7} {
                lappend occupied [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }

    # Lay a strap on each side of the middle that has none of its net within reach
    set added_straps 0
    set added_vias 0
    foreach pin $pins {
        lassign $pin name inst box rects
        set swire [lindex [[$block findNet $name] getSWires] 0]
        set middle [expr {([lindex $rects 0 0] + [lindex $rects 0 2]) / 2}]
        set half [expr {([lindex [dict get $straps $name.M7] 0 2] - [lindex [dict get $straps $name.M7] 0 0]) / 2}]
        lassign $box x0 y0 x1 y1
        foreach side {-1 1} {
            set covered 0
            foreach strap [dict get $straps $name.M7] {
                set centre [expr {([lindex $strap 0] + [lindex $strap 2]) / 2}]
                set offset [expr {$side * ($centre - $middle)}]
                if {[lindex $strap 1] < $y1 && [lindex $strap 3] > $y0 && $offset > -$centred && $offset <= $reach} {
                    set covered 1
                }
            }
            if {$covered} {
                continue
            }

            # Step out track by track from the middle until the strap and its gap touch nothing on M7
            set track [expr {int(ceil(double($middle - $track_origin) / $track_step))}]
            if {$side < 0} {
                set track [expr {int(floor(double($middle - $track_origin) / $track_step))}]
            }
            set placed ""
            while {1} {
                set centre [expr {$track_origin + $track * $track_step}]
                if {$side * ($centre - $middle) > $reach} {
                    break
                }
                set keep [list [expr {$centre - $half - $gap}] [expr {$y0 - $gap}] [expr {$centre + $half + $gap}] [expr {$y1 + $gap}]]
                if {![overlaps_any $keep $occupied]} {
                    set placed [list [expr {$centre - $half}] $y0 [expr {$centre + $half}] $y1]
                    break
                }
                incr track $side
            }
            if {$placed eq ""} {
                puts "Supply mesh: no room for a $name strap within reach of [$inst getName] at x [expr {$middle / double($dbu)}] um"
                continue
            }
            odb::dbSBox_create $swire $m7 {*}$placed STRIPE
            lappend occupied $placed
            dict lappend straps $name.M7 $placed
            incr added_straps

            # Join the strap to every pin of its net below and every M8 strap of its net above
            lassign $placed strap_x0 strap_y0 strap_x1 strap_y1
            set centre_x [expr {($strap_x0 + $strap_x1) / 2}]
            foreach {bottom targets} [list M6 $rects M7 [dict get $straps $name.M8]] {
                lassign [dict get $vias $name $bottom] via offset_x offset_y
                foreach target $targets {
                    lassign $target target_x0 target_y0 target_x1 target_y1
                    if {$target_x0 > $strap_x0 || $target_x1 < $strap_x1 || $target_y0 < $strap_y0 || $target_y1 > $strap_y1} {
                        continue
                    }
                    set centre_y [expr {($target_y0 + $target_y1) / 2}]
                    odb::dbSBox_create $swire $via [expr {$centre_x - $offset_x}] [expr {$centre_y - $offset_y}] STRIPE
                    incr added_vias
                }
            }
        }
    }
    puts "Supply mesh: $added_straps M7 straps and $added_vias via arrays added at the middle of the blocks' supply pins"
}

# Whether a box overlaps any box of a list, all in database units
proc overlaps_any {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 1
        }
    }
    return 0
}

# Cut the parts of new straps that run through any keep-out box, in database units
proc clip_straps {straps keep_outs horizontal} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set shortest [expr {2 * $dbu}]
    set out {}
    foreach box $straps {
        lassign $box x0 y0 x1 y1
        set pieces [list [expr {$horizontal ? [list $x0 $x1] : [list $y0 $y1]}]]
        foreach keep_out $keep_outs {
            lassign $keep_out kx0 ky0 kx1 ky1
            set centre [expr {$horizontal ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
            set across [expr {$horizontal ? [list $ky0 $ky1] : [list $kx0 $kx1]}]
            if {$centre < [lindex $across 0] || $centre > [lindex $across 1]} {
                continue
            }
            lassign [expr {$horizontal ? [list $kx0 $kx1] : [list $ky0 $ky1]}] cut0 cut1
            set kept {}
            foreach piece $pieces {
                lassign $piece low high
                if {$high <= $cut0 || $low >= $cut1} {
                    lappend kept $piece
                    continue
                }
                if {$cut0 - $low >= $shortest} {
                    lappend kept [list $low $cut0]
                }
                if {$high - $cut1 >= $shortest} {
                    lappend kept [list $cut1 $high]
                }
            }
            set pieces $kept
        }
        foreach piece $pieces {
            lassign $piece low high
            lappend out [expr {$horizontal ? [list $low $y0 $high $y1] : [list $x0 $low $x1 $high]}]
        }
    }
    return $out
}

# Spine between the slice columns, above and below the counter macros, in database units
# New M8 straps there would cross the clock trunk's M7 wires, so the spine keeps the power grid's own pitch away from
# the counter block.
proc spine_keep_outs {margin} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set spine_left [$die xMin]
    set spine_right [$die xMax]
    set counter_bottom [$die yMax]
    set counter_top [$die yMin]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$master getName] eq "fakeregfile_128x64"} {
            set counter_bottom [expr {min($counter_bottom, [$box yMin])}]
            set counter_top [expr {max($counter_top, [$box yMax])}]
        } elseif {[$box xMax] <= $middle} {
            set spine_left [expr {max($spine_left, [$box xMax])}]
        } else {
            set spine_right [expr {min($spine_right, [$box xMin])}]
        }
    }
    set gap [expr {round($margin * $dbu)}]
    return [list \
        [list $spine_left [$die yMin] $spine_right [expr {$counter_bottom - $gap}]] \
        [list $spine_left [expr {$counter_top + $gap}] $spine_right [$die yMax]]]
}
