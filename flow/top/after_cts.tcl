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
