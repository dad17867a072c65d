# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count $::env(SLICE_SCAN_CHAINS)
set strip [expr {round(10.0 * $dbu)}]
set port_buffer [$db findMaster BUFx2_ASAP7_75t_R]

# Find the net on an output pin, making one where it has none
proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Remove cells that drive nothing any more, and their nets
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                return
            }
        }
        odb::dbNet_destroy $net
        if {$driver eq ""} {
            return
        }
        set next "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        set net $next
    }
}

# Place a port buffer inside the core beside its pin
proc place_beside_pin {inst bterm} {
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min([$pin xMin], [$core xMax]) - 2 * [[$inst getMaster] getWidth]}]
    $inst setLocation $x [$pin yMin]
    $inst setPlacementStatus PLACED
}

# Collect the scan flip-flops at their placed centres
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    }
}
if {![llength $flops]} {
    error "scan_stitch: no scan flip-flops"
}

# Give each chain one horizontal band of equal count, from the bottom up
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {int(ceil(double([llength $flops]) / $chain_count))}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

    # Run west through the lower half of the band and back east through the upper half
    # Both ports sit on the east edge, so each chain starts and ends there. Vertical strips go up and down by turns.
    set half [expr {[llength $members] / 2}]
    set order {}
    foreach part [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] direction {west east} {
        set keyed {}
        foreach flop $part {
            lassign $flop x y inst
            set column [expr {$x / $strip}]
            set column_key [expr {$direction eq "west" ? -$column : $column}]
            set y_key [expr {($column % 2) ? -$y : $y}]
            lappend keyed [list $column_key $y_key $inst]
        }
        foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend order [lindex $flop 2]
        }
    }

    # Feed the chain from its scan input through a port buffer
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $in_net
    }
    set in_buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
    [$in_buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$in_buffer findITerm Y] connect $previous
    place_beside_pin $in_buffer $scan_in

    # Link each flip-flop's output to the next one's scan input
    set link 0
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net [$inst findITerm QN] "scan_link_${chain}_$link"]
        incr link
    }

    # Drive the scan output from the last flip-flop through a port buffer
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
        $scan_out disconnect
        remove_dead_drivers $old_net
    }
    set out_net [odb::dbNet_create $block "scan_out_port_$chain"]
    $scan_out connect $out_net
    set out_buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm Y] connect $out_net
    place_beside_pin $out_buffer $scan_out
    puts "Scan chain $chain: [llength $order] flip-flops from scan_in\[$chain\] to scan_out\[$chain\]"
}
