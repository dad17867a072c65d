# Read-back of a level's timing view at one corner

set level $::env(CHECK_LEVEL)
set cell_name [expr {[info exists ::env(CHECK_CELL)] ? $::env(CHECK_CELL) : $level}]
set view $level/${level}_$::env(CHECK_CORNER).lib
set input $::env(CHECK_INPUT)
set output $::env(CHECK_OUTPUT)
set clock_port $::env(CHECK_CLOCK)
set period 1000.0

proc ps {value} {
    format %.1f $value
}

# Read the view alone
if {[catch {read_liberty $::env(CHECK_DIR)/$view} message]} {
    puts "handoff FAIL $view unreadable ($message)"
    exit
}
set cell [get_lib_cells -quiet */$cell_name]
if {![llength $cell]} {
    puts "handoff FAIL $view holds no cell named $cell_name"
    exit
}

# Count port bits, leaving out the buses that hold them
set pins [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]
set bits {}
foreach pin $pins {
    if {[lsearch -glob $pins "$pin\\\[*"] < 0} {
        lappend bits $pin
    }
}
puts "handoff pins $view [llength $bits]"

# Write a wrapper that drives the input and loads the output through whole ports
set ports {}
foreach pin [list $clock_port $input $output] direction {input input output} {
    set base [regsub {\[[0-9]+\]$} $pin {}]
    set width [llength [lsearch -all -glob $bits "$base\\\[*"]]
    if {$width} {
        dict set ports $base "$direction \[[expr {$width - 1}]:0\] $base;"
    } else {
        dict set ports $base "$direction $base;"
    }
}
file mkdir $::env(CHECK_WORK)
set wrapper $::env(CHECK_WORK)/${level}_$::env(CHECK_CORNER)_wrapper.v
set file [open $wrapper w]
puts $file "module handoff_wrapper ([join [dict keys $ports] {, }]);"
dict for {base declaration} $ports {
    puts $file "  $declaration"
}
puts $file "  $cell_name u_view ([join [lmap base [dict keys $ports] {format .%s(%s) $base $base}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design handoff_wrapper

# Clock the view as the level above would, through the clock tree inside it
create_clock -name clk -period $period [get_ports $clock_port]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]

# Time one input and one output
# Setup and hold count from the clock pin, clock to output from the clock edge at the pin.
proc path_end {side args} {
    set paths [find_timing_paths -path_delay $side {*}$args]
    if {![llength $paths]} {
        return {}
    }
    set path [lindex $paths 0]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    return [list $arrival [get_property $path slack]]
}
set setup [path_end max -to [get_pins u_view/$input]]
set hold [path_end min -to [get_pins u_view/$input]]
set late [path_end max -through [get_pins u_view/$output]]
set early [path_end min -through [get_pins u_view/$output]]
set untimed {}
foreach check {setup hold late early} {
    if {![llength [set $check]]} {
        lappend untimed $check
    }
}
if {[llength $untimed]} {
    puts "handoff FAIL $view [llength $bits] pins, but no [join $untimed {, no }] path through $input or $output"
    exit
}
lassign $setup arrival slack
set setup_time [expr {$period - ($arrival + $slack)}]
lassign $hold arrival slack
set hold_time [expr {$arrival - $slack}]
puts [format "handoff ok %s %d pins, %s setup %s ps hold %s ps, clock to %s %s to %s ps" $view [llength $bits] $input \
    [ps $setup_time] [ps $hold_time] $output [ps [lindex $early 0]] [ps [lindex $late 0]]]
