# After the clock tree

# Find the net that the root buffer drives
set block [ord::get_db_block]
set root_net ""
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
            set root_net [$output getNet]
        }
    }
}
if {$root_net eq ""} {
    error "after_cts: no root buffer behind the clk pin"
}

# Hang the entry macros on the root of the register tree
# Their clock then arrives two buffers after the root and ahead of the registers, which gives the macro inputs
# their hold time and the read data more of the cycle. Each clock pin loads 25 fF, so a buffer drives only the
# two pins of one column, fed by a trunk buffer in the row gap.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set columns {}
set x_sum 0.0
set y_sum 0.0
foreach name $::macro_clock_pins {
    set pin [[$block findInst $name] findITerm clk]
    $pin connect $root_net
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
    dict lappend columns [format %.1f $x] [get_pins $name/clk]
}
set count [llength $::macro_clock_pins]
set gap_y [expr {$y_sum / $count}]
insert_buffer -buffer_cell $::env(SLICE_MACRO_CLOCK_BUFFER) -load_pins [concat {*}[dict values $columns]] \
    -location [list [expr {$x_sum / $count}] $gap_y] -buffer_name clkbuf_macros -net_name clk_macros
dict for {x pins} $columns {
    insert_buffer -buffer_cell $::env(SLICE_MACRO_CLOCK_BUFFER) -load_pins $pins -location [list $x $gap_y] \
        -buffer_name clkbuf_macro_column -net_name clk_macro_column
}
puts "Clock tree: $count macro clock pins hung on [$root_net getName] through [expr {[dict size $columns] + 1}] buffers"

# Time the ports against the built tree
set ::clock_tree_built 1
source $::env(SLICE_SDC_FILE)
estimate_parasitics -placement

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
