# Core clock trunk and level taps

source [file join [file dirname [info script]] plan.tcl]
set db [ord::get_db]
set trunk_master [$db findMaster $::env(TOP_TRUNK_CELL)]

# Take the counter macros' clocks off the clock net
# Each macro port has its own clock gate, which drives that pin alone. The gate's clock pin is taken off the clock net,
# or the macro's pin where it has no gate, so that the tree builder does not give them a tree of their own. They are
# hung on a tap once the trees stand.
set ::counter_clock_pins {}
set ::counter_gate_nets {}
foreach inst $counters {
    foreach name {rclk wclk} {
        set pin [$inst findITerm $name]
        set net [$pin getNet]
        if {$net eq "NULL"} {
            continue
        }
        set gate ""
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
                set gate [$driver getInst]
            }
        }
        if {$gate ne ""} {
            set gate_clock [$gate findITerm CLK]
            if {[$gate_clock getNet] ne "NULL"} {
                $gate_clock disconnect
                lappend ::counter_clock_pins "[$gate getName]/CLK"
            }
            lappend ::counter_gate_nets [$net getName]
        } else {
            $pin disconnect
            lappend ::counter_clock_pins "[$inst getName]/$name"
        }
    }
}
puts "Clock trunk: [llength $::counter_clock_pins] counter clock pins taken off the clock net\
    ([llength $::counter_gate_nets] macro pins behind their own clock gates)"

# Find each level's tap height, level with its slices' clock pins
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set tap_y {}
set level_bounds {}
dict for {index inst} $slices {
    set level [expr {$index / 2}]
    set box [[$inst findITerm clk] getBBox]
    dict lappend tap_y $level [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set box [$inst getBBox]
    dict set level_bounds $level [list [$box yMin] [$box yMax]]
}
dict for {level heights} $tap_y {
    dict set tap_y $level [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]
}

# Sort the loads of the clock net by level: slice pins by index, the rest by the level they sit beside
set level_loads {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^g_slice\\?\[(\d+)\\?\]\.u_slice$} [$inst getName] -> index]} {
        dict lappend level_loads [expr {$index / 2}] $iterm
        continue
    }
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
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
    dict lappend level_loads $nearest $iterm
}

# Place one trunk inverter at a point in microns and drive a new net from it
proc trunk_cell {name x y input_net} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block $::trunk_master $name]
    set master [$inst getMaster]
    set core [$block getCoreArea]
    set left [expr {round($x * $dbu) - [$master getWidth] / 2}]
    set bottom [expr {round($y * $dbu) - [$master getHeight] / 2}]
    set left [expr {max([$core xMin], min($left, [$core xMax] - [$master getWidth]))}]
    set bottom [expr {max([$core yMin], min($bottom, [$core yMax] - [$master getHeight]))}]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output_net [odb::dbNet_create $block "${name}_out"]
    $output_net setSigType CLOCK
    [$inst findITerm Y] connect $output_net
    lappend ::trunk_cells $name
    return $output_net
}
set ::trunk_master $trunk_master
set ::trunk_cells {}
set ::trunk_nets {}

# Split the levels in halves down to single taps, each branch point at the middle of its taps
# Every path from the port then passes the same number of inverters.
proc branch {levels input_net depth} {
    set heights [lmap level $levels {dict get $::trunk_tap_y $level}]
    set y [expr {([tcl::mathfunc::min {*}$heights] + [tcl::mathfunc::max {*}$heights]) / 2}]
    if {[llength $levels] == 1} {
        set level [lindex $levels 0]
        set net [trunk_cell "clk_tap_$level" $::trunk_x $y $input_net]
        dict set ::trunk_taps $level $net
        # The level's two slice clock pins get a tap of their own beside it, which the tree builder does not buffer
        set slice_net [trunk_cell "clk_slice_tap_$level" [expr {$::trunk_x + $::trunk_cell_width}] $y $input_net]
        dict set ::trunk_slice_taps $level $slice_net
        return
    }
    set name "clk_branch_${depth}_[join $levels {}]"
    set net [trunk_cell $name $::trunk_x $y $input_net]
    lappend ::trunk_nets $net
    set half [expr {[llength $levels] / 2}]
    branch [lrange $levels 0 [expr {$half - 1}]] $net [expr {$depth + 1}]
    branch [lrange $levels $half end] $net [expr {$depth + 1}]
}

# Count the inverters from the root of the split to a tap
set levels [lsort -integer [dict keys $tap_y]]
set split_depth 1
for {set width [llength $levels]} {$width > 1} {set width [expr {($width + 1) / 2}]} {
    incr split_depth
}

# Run the trunk from the port along the bottom strip to the spine and up to the root of the split
# Inverters stand evenly at no more than the set spacing, their count making the whole path even.
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set heights [dict values $tap_y]
set root_y [expr {([tcl::mathfunc::min {*}$heights] + [tcl::mathfunc::max {*}$heights]) / 2}]
set strip_length [expr {$spine_centre - $port_x}]
set run_length [expr {$strip_length + $root_y - $port_y}]
set count [expr {int(ceil($run_length / $::env(TOP_TRUNK_SPACING)))}]
if {($count + $split_depth) % 2} {
    incr count
}
set step [expr {$run_length / $count}]
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
}
set net $clock_net
for {set index 0} {$index < $count} {incr index} {
    set along [expr {$index * $step}]
    if {$along <= $strip_length} {
        set x [expr {max($port_x + 1.0, $port_x + $along)}]
        set y $port_y
    } else {
        set x $spine_centre
        set y [expr {$port_y + $along - $strip_length}]
    }
    set net [trunk_cell "clk_trunk_$index" $x $y $net]
    lappend ::trunk_nets $net
}
set ::trunk_tap_y $tap_y
set ::trunk_x $spine_centre
set ::trunk_taps {}
set ::trunk_slice_taps {}
set ::trunk_cell_width [expr {double([$trunk_master getWidth]) / $dbu}]
branch $levels $net 0
puts [format "Clock trunk: %d inverters, %.1f um to the split at %.1f um, %d levels of split" \
    [llength $::trunk_cells] $run_length $root_y $split_depth]

# Hang each level's spine loads on its tap, and its slice pins on its slice tap
dict for {level net} $::trunk_taps {
    set slice_net [dict get $::trunk_slice_taps $level]
    set spine_count 0
    set slice_count 0
    foreach iterm [dict get $level_loads $level] {
        if {[regexp {^g_slice\\?\[(\d+)\\?\]\.u_slice$} [[$iterm getInst] getName]]} {
            $iterm connect $slice_net
            incr slice_count
        } else {
            $iterm connect $net
            incr spine_count
        }
    }
    puts "Clock trunk: tap [$net getName] drives $spine_count spine pins and [$slice_net getName] $slice_count slice pins\
        of level $level"
}

# Route the trunk wide, and keep the steps from resizing it
# The hook that sources this script keeps the trunk nets on the upper layers.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $::trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
set_dont_touch [lmap net $::trunk_nets {$net getName}]
set_dont_touch $::trunk_cells
set_dont_touch [lmap net [dict values $::trunk_slice_taps] {$net getName}]
global_connect

# Estimate clock wires as M5, where the trees are routed
set_wire_rc -clock -layer M5

# Build the trees below the clock gates and the fabric clock's tree first
# A counter macro's gate drives its one pin directly, and gets no tree.
# The trees below the taps are built after them, so that they balance against the time behind each gate.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL" && [lsearch -exact $::counter_gate_nets [$gated getName]] < 0} {
            lappend gated_nets [$gated getName]
        }
    }
}
lappend gated_nets [[[$block findBTerm hclk] getNet] getName]
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis {*}$::env(TOP_TREE_ARGS) -clk_nets $gated_nets
puts "Clock trunk: trees on [llength $gated_nets] gated and fabric nets"

# Leave the trees below the taps to the flow's own step
set ::env(CTS_ARGS) [concat $::env(TOP_TREE_ARGS) [list -clk_nets [lmap net [dict values $::trunk_taps] {$net getName}]]]
