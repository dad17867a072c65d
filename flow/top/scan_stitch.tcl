# Top scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set ::port_buffer [$db findMaster BUFx2_ASAP7_75t_R]

# Find the net on an output pin, making one where it has none
proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Centre of an instance or a port pin, in database units
proc centre_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Place a port buffer just inside the core beside its pin
proc place_beside_pin {inst bterm} {
    set core [[ord::get_db_block] getCoreArea]
    lassign [centre_of [[lindex [$bterm getBPins] 0] getBBox]] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {max([$core xMin] + $width, min($x, [$core xMax] - 2 * $width))}]
    set y [expr {max([$core yMin] + $height, min($y, [$core yMax] - 2 * $height))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Find the port that a clock pin's net comes from, through buffers, inverters and clock gates
proc clock_source {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                foreach pin {CLK A} {
                    set input [$driver findITerm $pin]
                    if {$input ne "NULL"} {
                        set next [$input getNet]
                        break
                    }
                }
            }
        }
        set net $next
    }
    return ""
}

# Give a port an input or output buffer of its own
proc buffer_input_port {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    set stem [string map {[ _ ] {}} $name]
    set buffer [odb::dbInst_create $block $::port_buffer "${stem}_buffer"]
    [$buffer findITerm A] connect $net
    set buffered [odb::dbNet_create $block "${stem}_buffered"]
    [$buffer findITerm Y] connect $buffered
    place_beside_pin $buffer $bterm
    return $buffered
}
proc buffer_output_port {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        # Remove a tie cell that now drives nothing
        if {![llength [$old getBTerms]] && [llength [$old getITerms]] == 1} {
            set tie [[lindex [$old getITerms] 0] getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbNet_destroy $old
                odb::dbInst_destroy $tie
            }
        }
    }
    set stem [string map {[ _ ] {}} $name]
    set net [odb::dbNet_create $block "${stem}_port"]
    $bterm connect $net
    set buffer [odb::dbInst_create $block $::port_buffer "${stem}_buffer"]
    [$buffer findITerm Y] connect $net
    place_beside_pin $buffer $bterm
    return [$buffer findITerm A]
}

# Link flip-flops in order from a net, and return the net of the last one's output
proc link_chain {first_net flops chain} {
    set previous $first_net
    set link 0
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [output_net [$inst findITerm QN] "scan_link_${chain}_$link"]
        incr link
    }
    return $previous
}

# Keep a synchronizer's first stage off the end of a chain
# Its output may be metastable when capture ends, so it is moved one place up.
proc safe_end {flops} {
    set count [llength $flops]
    for {set index [expr {$count - 1}]} {$index > 0} {incr index -1} {
        set name [[lindex $flops $index] getName]
        if {![string match *sync_stage1* $name] && ![string match u_reset_sync.sync1* $name]} {
            break
        }
    }
    if {$index == $count - 1} {
        return $flops
    }
    set last [lindex $flops $index]
    return [concat [lreplace $flops $index $index] [list $last]]
}

# Gate a chain's end with scan_mode on its way to the port
# The last flops of a chain hold data that no reset clears, so an ungated scan_out is unknown after reset. Gated, it
# reads 0 in functional operation, as the RTL ties it.
proc gate_chain_end {net chain x y} {
    # x and y in database units
    set block [ord::get_db_block]
    set gate [odb::dbInst_create $block $::scan_out_gate "scan_out_gate_$chain"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [[$block findBTerm scan_mode] getNet]
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm Y] connect $gated
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    return $gated
}
set ::scan_out_gate [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]

# Order flip-flops by nearest neighbour from a start point
proc nearest_order {flops x y} {
    set left $flops
    set order {}
    while {[llength $left]} {
        set best 0
        set best_distance 1e30
        set index 0
        foreach flop $left {
            set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
            incr index
        }
        set flop [lindex $left $best]
        set left [lreplace $left $best $best]
        lassign $flop x y inst
        lappend order $inst
    }
    return $order
}

# Order flip-flops in 10 um bands from the bottom up, west and east by turns
proc band_order {flops} {
    set band [expr {round(10.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set keyed {}
    foreach flop $flops {
        lassign $flop x y inst
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {($row % 2) ? -$x : $x}] $inst]
    }
    lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $flop 2}
}

# Find the slices and their levels
set slices {}
set level_bounds {}
foreach inst [$block getInsts] {
    if {[regexp {^g_slice\\?\[(\d+)\\?\]\.u_slice$} [$inst getName] -> index]} {
        dict set slices $index $inst
        set box [$inst getBBox]
        dict set level_bounds [expr {$index / 2}] [list [$box yMin] [$box yMax]]
    }
}
set slice_count [dict size $slices]
set spine_centre [expr {([[[dict get $slices 0] getBBox] xMax] + [[[dict get $slices 1] getBBox] xMin]) / 2}]

# Follow a port's net through its input buffers to the logic that it feeds
proc port_logic_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set loads [$net getITerms]
        if {[llength $loads] != 1} {
            break
        }
        set load [lindex $loads 0]
        if {![string match BUF* [[[$load getInst] getMaster] getName]]} {
            break
        }
        set net [[[$load getInst] findITerm Y] getNet]
    }
    return $net
}

# Take each slice chain's head register from its scan_in port
# The head register loads scan_in[k] gated by scan_en, so in shift its scan input reads the same port, and the
# chain tracer follows the port's buffers straight to it.
set heads {}
foreach inst [$block getInsts] {
    if {[regexp {^g_slice\\?\[(\d+)\\?\]\.scan_head} [$inst getName] -> index]} {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            error "scan_stitch: head register [$inst getName] is no scan flip-flop"
        }
        [$inst findITerm SI] connect [port_logic_net "scan_in\[$index\]"]
        dict set heads [$inst getName] $index
    }
}
if {[dict size $heads] != $slice_count} {
    error "scan_stitch: [dict size $heads] head registers for $slice_count slices"
}

# Sort the scan flip-flops by clock and, in the core domain, by the level they sit beside
set fabric {}
set core_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $heads [$inst getName]]} {
        continue
    }
    lassign [centre_of [$inst getBBox]] x y
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {$source eq "hclk"} {
        lappend fabric [list $x $y $inst]
    } elseif {$source eq "clk"} {
        set nearest 0
        set distance 1e30
        dict for {level bounds} $level_bounds {
            lassign $bounds low high
            set away [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0)}]
            if {$away < $distance} {
                set distance $away
                set nearest $level
            }
        }
        set side [expr {$x < $spine_centre ? 0 : 1}]
        dict lappend core_flops [expr {2 * $nearest + $side}] [list $x $y $inst]
    } else {
        error "scan_stitch: no clock port found for [$inst getName]"
    }
}

# Give each slice chain a share of the core flops, so that its length matches the chain of the rest
set core_count 0
foreach flops [dict values $core_flops] {
    incr core_count [llength $flops]
}
# A slice chain also holds its head register
set slice_flops [expr {$::env(TOP_SLICE_SCAN_FLOPS) + 1}]
set share [expr {max(0, ($slice_count * $slice_flops + $core_count) / ($slice_count + 1) - $slice_flops)}]
puts "Scan stitch: [dict size $heads] head registers, $core_count core and [llength $fabric] fabric flip-flops, $share after each slice"

# Stitch the slice chains: the head register, slice k, then the core flops nearest its last output, then scan_out[k]
set rest {}
dict for {index slice} $slices {
    set candidates {}
    if {[dict exists $core_flops $index]} {
        set candidates [dict get $core_flops $index]
    }
    set slice_out [$slice findITerm "scan_out\[1\]"]
    lassign [centre_of [$slice_out getBBox]] pin_x pin_y
    set keyed [lmap flop $candidates {
        list [expr {abs([lindex $flop 0] - $pin_x) + abs([lindex $flop 1] - $pin_y)}] $flop
    }]
    set keyed [lsort -integer -index 0 $keyed]
    set taken [lmap item [lrange $keyed 0 [expr {$share - 1}]] {lindex $item 1}]
    lappend rest {*}[lmap item [lrange $keyed $share end] {lindex $item 1}]
    set order [safe_end [nearest_order $taken $pin_x $pin_y]]

    # Move the slice output's loads, the buffers to scan_out[k], behind the last of the flops
    set old_net [$slice_out getNet]
    set loads [lmap iterm [$old_net getITerms] {expr {$iterm eq $slice_out ? [continue] : $iterm}}]
    if {![llength $loads] || [llength [$old_net getBTerms]]} {
        error "scan_stitch: slice $index does not reach scan_out\[$index\] through buffers"
    }
    $slice_out disconnect
    set slice_net [odb::dbNet_create $block "scan_slice_out_$index"]
    $slice_out connect $slice_net
    set last_net [link_chain $slice_net $order $index]
    lassign [centre_of [[[lindex $loads 0] getInst] getBBox]] load_x load_y
    set last_net [gate_chain_end $last_net $index $load_x $load_y]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $last_net
    }
    odb::dbNet_destroy $old_net
    puts "Scan chain $index: head register, slice $index, then [llength $order] flip-flops, to scan_out\[$index\]"
}
foreach index [dict keys $core_flops] {
    if {$index >= $slice_count} {
        lappend rest {*}[dict get $core_flops $index]
    }
}

# Stitch the rest of the core domain from scan_in[8] at the bottom edge to scan_out[8] at the top edge
set order [safe_end [band_order $rest]]
set last_net [link_chain [buffer_input_port "scan_in\[8\]"] $order 8]
set port_input [buffer_output_port "scan_out\[8\]"]
$port_input connect [gate_chain_end $last_net 8 {*}[centre_of [[$port_input getInst] getBBox]]]
puts "Scan chain 8: [llength $order] flip-flops from scan_in\[8\] to scan_out\[8\]"

# Stitch the fabric domain from scan_in[9] to scan_out[9], both in the west channel
set start [centre_of [[lindex [[$block findBTerm "scan_in\[9\]"] getBPins] 0] getBBox]]
set order [safe_end [nearest_order $fabric {*}$start]]
set last_net [link_chain [buffer_input_port "scan_in\[9\]"] $order 9]
set port_input [buffer_output_port "scan_out\[9\]"]
$port_input connect [gate_chain_end $last_net 9 {*}[centre_of [[$port_input getInst] getBBox]]]
puts "Scan chain 9: [llength $order] flip-flops from scan_in\[9\] to scan_out\[9\]"

# Check that every scan input is driven
set open 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        incr open
    }
}
if {$open} {
    error "scan_stitch: $open scan flip-flops left without a scan input"
}
