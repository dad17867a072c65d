# After the clock trees

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the tap of the level beside the counter macros
set x_sum 0.0
set y_sum 0.0
foreach name $::counter_clock_pins {
    lassign [split $name /] inst_name pin_name
    set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
    set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set count [llength $::counter_clock_pins]
set centre_x [expr {$x_sum / $count}]
set centre_y [expr {$y_sum / $count}]
set nearest ""
dict for {level height} $::trunk_tap_y {
    if {$nearest eq "" || abs($height - $centre_y) < abs([dict get $::trunk_tap_y $nearest] - $centre_y)} {
        set nearest $level
    }
}
set tap_net [dict get $::trunk_taps $nearest]

# Hang the counter macros' clock gates on that tap, ahead of the registers
# Their clock then comes one buffer and the gate after the tap, which gives the macro inputs their hold time and the
# read data more of the cycle. One buffer drives the gates of each column of macros. The tree builder sizes no gate
# that it builds no tree below, so each gate is made strong enough for its macro pin here.
set gate_master [[ord::get_db] findMaster $::env(TOP_COUNTER_GATE_CELL)]
set columns {}
foreach name $::counter_clock_pins {
    lassign [split $name /] inst_name pin_name
    set inst [$block findInst $inst_name]
    set pin [$inst findITerm $pin_name]
    $pin connect $tap_net
    set box [$pin getBBox]

    # Put a clock gate in the column of the macro pin that it drives
    if {$pin_name eq "CLK"} {
        $inst swapMaster $gate_master
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm getInst] ne $inst} {
                set box [$iterm getBBox]
            }
        }
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    dict lappend columns [format %.0f [expr {$x / 4.0}]] [get_pins $name]
}
dict for {column pins} $columns {
    set x [expr {$column * 4.0}]
    insert_buffer -buffer_cell $::env(TOP_MACRO_CLOCK_BUFFER) -load_pins $pins -location [list $x $centre_y] \
        -buffer_name clkbuf_counter_column -net_name clk_counter_column
}
puts "Clock tree: $count counter clock pins hung on [$tap_net getName] through [dict size $columns] buffers"

# Time the ports against the built trees
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement

# Hold each level's spine registers at the mean of its slices' registers
# The slice pins hang on taps of their own, so no tree balances the spine registers against the registers inside the
# slices. Buffers between each spine tap and its tree add the difference at SS, one at a time while each brings the
# two means closer.
source [file join [file dirname [info script]] clock_means.tcl]
set inside [slice_register_mean slow]
if {$inside eq ""} {
    error "after_cts: no slice register mean at SS in $::env(REPORT_SLICE_TIMING)"
}

# Sample every eighth core register by the level it sits beside, as the clock trunk hung them
set level_bounds {}
foreach inst [$block getInsts] {
    if {[regexp {^g_slice\\?\[(\d+)\\?\]\.u_slice$} [$inst getName] -> index]} {
        set box [$inst getBBox]
        dict set level_bounds [expr {$index / 2}] [list [$box yMin] [$box yMax]]
    }
}
set samples {}
set counted 0
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in {acl_slice fakeregfile_128x64}} {
        continue
    }
    set clocks [get_property $pin clocks]
    if {![llength $clocks] || [get_full_name [lindex $clocks 0]] ne "clk" || [incr counted] % 8} {
        continue
    }
    set box [[$block findInst [get_full_name $cell]] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set distance 1e18
    dict for {level bounds} $level_bounds {
        lassign $bounds low high
        set away [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0)}]
        if {$away < $distance} {
            set distance $away
            set nearest $level
        }
    }
    dict lappend samples $nearest $pin
}

set step $::env(TOP_TAP_DELAY_GUESS)
dict for {level tap_net} $::trunk_taps {
    set slice_net [get_nets [[dict get $::trunk_slice_taps $level] getName]]
    set slice_mean [clock_mean [get_pins -of_objects $slice_net -filter "direction == input"] slow clk]
    set offset [expr {[clock_mean [dict get $samples $level] slow clk] - $slice_mean - $inside}]
    set before $offset
    lassign [[$block findInst "clk_tap_$level"] getLocation] tap_x tap_y
    set added 0
    while {$offset < -$step / 2 && $added < $::env(TOP_TAP_DELAY_MAX)} {
        set loads [get_pins -of_objects [get_nets [$tap_net getName]] -filter "direction == input"]
        insert_buffer -buffer_cell $::env(TOP_TAP_DELAY_CELL) -load_pins $loads \
            -location [list [expr {double($tap_x) / $dbu}] [expr {double($tap_y) / $dbu}]] \
            -buffer_name clk_tap_delay_$level -net_name clk_tap_delay_$level
        estimate_parasitics -placement
        set shifted [expr {[clock_mean [dict get $samples $level] slow clk] - $slice_mean - $inside}]
        set step [expr {$shifted - $offset}]
        set offset $shifted
        incr added
    }
    puts [format "Clock tree: level %d spine registers %+.1f ps from the slice registers at SS, %+.1f ps after %d buffers" \
        $level $before $offset $added]
}

# Repair setup and hold at both corners
repair_timing_helper

# Give what still fails LVT flip-flops, and repair again
source [file join [file dirname [info script]] flop_flavour.tcl]
if {[speed_failing_flops 0]} {
    repair_timing_helper
}

# Move the key inputs' delay chains to SLVT, and restore their hold with SLVT cells alone
source [file join [file dirname [info script]] key_inputs.tcl]
speed_key_inputs
slvt_buffers_only
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
all_buffers_again

# Buffer every input port again, then legalize
source [file join [file dirname [info script]] port_buffers.tcl]
guard_input_ports $::env(TOP_PORT_BUFFER)
detailed_placement
global_connect
check_placement -verbose
