# Flat timing of the top and its slices

set start [clock milliseconds]
set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
if {$corner ni {slow typical fast}} {
    error "flat_timing: unknown corner '$corner', expected slow, typical or fast"
}
if {$mode ni {func shift}} {
    error "flat_timing: unknown mode '$mode', expected func or shift"
}
set out $::env(FLAT_OUT_DIR)
file mkdir $out
puts "flat timing: $mode mode at the $corner corner into $out"

# Read the cells and macros of this corner alone
# A second corner in the same session would give the fast corner slow delays.
foreach lib $::env(FLAT_LIB_FILES) {
    read_liberty $lib
}

# Link the top with the routed slice under every slice instance
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design acl_top

# Read the wires of both levels
read_spef $::env(FLAT_TOP_SPEF)
set slices [lsort -dictionary [lmap inst [get_cells -filter "ref_name == acl_slice" *] {get_full_name $inst}]]
foreach slice $slices {
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}
puts "flat timing: read the top and [llength $slices] slices"

# Take the core ports' reference register from the top's own registers
# Sign-off times the top with the slices as blocks, so its mean clock arrival is that of the top's registers alone.
# The slices' 51,000 registers would move the mean of a flat session by tens of ps, so the top's constraints get the
# register nearest the top's own mean by name.
create_clock -name clk -period 709 [get_ports clk]
set_propagated_clock [get_clocks clk]
set middles {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    if {[string match {g_slice*.u_slice/*} $name] || [string match {fakeregfile*} [get_property $cell ref_name]] ||
        [string match {ICG*} [get_property $cell ref_name]]} {
        continue
    }
    dict set middles $name [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}
set mean [expr {[tcl::mathop::+ {*}[dict values $middles]] / [dict size $middles]}]
set reference ""
dict for {name middle} $middles {
    if {$reference eq "" || abs($middle - $mean) < $gap} {
        set reference $name
        set gap [expr {abs($middle - $mean)}]
    }
}
set ::env(TOP_CORE_REFERENCE) $reference
puts [format "flat timing: core ports count from %s, %.1f ps from the mean of %d top registers, %.1f ps" $reference \
    [expr {$gap}] [dict size $middles] $mean]

# Time the ports against the built tree, as in sign-off
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Derate the entry macros as the slice constraints do
# The top's constraints name only the counter macros, and a flat session reads no slice constraints.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Collect the report rows by section
set sections {}
proc row {section args} {
    dict lappend ::sections $section [join $args ,]
}

proc ps {value} {
    format %.1f $value
}

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e20}
}

# Count cells and wires that the parasitics miss
set leaf_cells [llength [get_cells -hier -filter "is_hierarchical == false" *]]
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {![string match */* $name]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {[llength $net] && [llength [get_pins -of_objects $net -filter "direction == input"]]} {
        incr unannotated
    }
}
row session corner $corner
row session mode $mode
row session top_netlist $::env(FLAT_TOP_NETLIST)
row session slice_netlist $::env(FLAT_SLICE_NETLIST)
row session slices [llength $slices]
row session cells $leaf_cells
row session unannotated_loaded_nets $unannotated
puts "flat timing: $leaf_cells cells, $unannotated loaded nets without parasitics"

# Record the worst setup and hold path of the whole design
foreach check {setup hold} side {max min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    set total [ps [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
    if {$worst eq ""} {
        row slack $check none $total none none
        continue
    }
    row slack $check [ps [get_property $worst slack]] $total [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]]
    with_output_to_variable text {
        report_checks -path_delay $side -group_path_count 1 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
            -digits 1
    }
    set file [open $out/worst_$check.txt w]
    puts $file $text
    close $file
    puts "flat timing: worst $check slack [ps [get_property $worst slack]] ps, total negative $total ps"
}

# Sort the clock pins by level, clock and kind
# all_registers gives a macro's read clock alone, so the macros' clock pins are taken from their cells.
set macros [get_cells -hier -filter "ref_name == fakeram_256x128 || ref_name == fakeregfile_128x64"]
set macro_clock_pins {}
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
            lappend macro_clock_pins $pin
        }
    }
}
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni {fakeram_256x128 fakeregfile_128x64}} {
        lappend register_clock_pins $pin
    }
}
set sinks {}
foreach kind {registers macros} pins [list $register_clock_pins $macro_clock_pins] {
    foreach pin $pins {
        set level top
        foreach slice $slices {
            if {[string first $slice/ [get_full_name $pin]] == 0} {
                set level $slice
                break
            }
        }
        foreach clock [get_property $pin clocks] {
            dict lappend sinks [list $level [get_name $clock] $kind] $pin
        }
    }
}

# Record the insertion of each group, early, late and mean
# Every sink is clocked on the rising edge, so the rising arrival is the insertion.
proc insertion_row {level clock kind pins} {
    set early 1e30
    set late -1e30
    set sum 0.0
    foreach pin $pins {
        set low [get_property $pin arrival_min_rise]
        set high [get_property $pin arrival_max_rise]
        set early [expr {min($early, $low)}]
        set late [expr {max($late, $high)}]
        set sum [expr {$sum + ($low + $high) / 2.0}]
    }
    set mean [expr {$sum / [llength $pins]}]
    row insertion $level $clock $kind [llength $pins] [ps $early] [ps $late] [ps $mean]
    return $mean
}
set register_mean {}
foreach key [lsort [dict keys $sinks]] {
    lassign $key level clock kind
    set mean [insertion_row $level $clock $kind [dict get $sinks $key]]
    if {$kind eq "registers"} {
        dict set register_mean $level $clock $mean
    }
}
foreach clock [lsort -unique [lmap key [dict keys $sinks] {lindex $key 1}]] {
    foreach kind {registers macros} {
        set pins {}
        dict for {key group} $sinks {
            if {[lindex $key 1] eq $clock && [lindex $key 2] eq $kind} {
                lappend pins {*}$group
            }
        }
        if {[llength $pins]} {
            insertion_row all $clock $kind $pins
        }
    }
}
puts "flat timing: clock insertion at [llength $register_clock_pins] register and [llength $macro_clock_pins] macro clock pins"

# Record each slice port group against the slice's own budget
# A budget counts from the mean clock arrival at the slice's registers at this session's corner. Outputs count back
# from the required time at the pin, as set_output_delay does.
set period [get_property [get_clocks clk] period]
# The revised slice constraint set gives 480 ps to the inputs and 300 ps to the outputs in functional operation.
set budgets [dict create input 480.0 output 300.0]
if {$mode eq "shift"} {
    set budgets [dict create input 1000.0 output 1000.0]
}
set port_groups {
    key input {^in_valid$|^in_key\[}
    write input {^in_wr_}
    reset input {^rst_n$}
    scan input {^scan_in\[}
    candidates output {^out_cand\[}
    scan_out output {^scan_out\[}
}

# A slice pin takes the logic value of the cell that drives its net
proc constant_pin {pin} {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        if {![get_property $driver is_hierarchical] && [sta::pin_sim_logic_value $driver] in {0 1}} {
            return 1
        }
    }
    return 0
}

# Time setup budgets at SS alone, and hold budgets at every corner
set checks [expr {$corner eq "slow" ? {setup hold} : {hold}}]
foreach slice $slices {
    set reference [dict get $register_mean $slice clk]
    set pins [get_pins -of_objects [get_cells $slice]]
    foreach {group direction pattern} $port_groups {
        foreach check $checks {
            set late [expr {$check eq "setup"}]
            set side [expr {$late ? "max" : "min"}]
            set budget [expr {$late ? [dict get $budgets $direction] : 0.0}]
            set count 0
            set timed 0
            set constant 0
            set used ""
            set margin ""
            set slack ""
            set margin_pin none
            set slack_pin none
            foreach pin $pins {
                if {![regexp $pattern [get_property $pin name]]} {
                    continue
                }
                incr count
                if {[constant_pin $pin]} {
                    incr constant
                    continue
                }
                set pin_used ""

                # Take each edge from its own path
                foreach edge {rise fall} {
                    set arrival [get_property $pin arrival_${side}_$edge]
                    set edge_slack [get_property $pin slack_${side}_$edge]
                    if {![finite $arrival] || ![finite $edge_slack]} {
                        continue
                    }
                    if {$direction eq "input"} {
                        set edge_used [expr {$arrival - $reference}]
                    } elseif {$late} {
                        set edge_used [expr {$period + $reference - ($arrival + $edge_slack)}]
                    } else {
                        set edge_used [expr {$reference - ($arrival - $edge_slack)}]
                    }
                    if {$pin_used eq "" || ($late ? $edge_used > $pin_used : $edge_used < $pin_used)} {
                        set pin_used $edge_used
                    }
                    if {$slack eq "" || $edge_slack < $slack} {
                        set slack $edge_slack
                        set slack_pin [get_full_name $pin]
                    }
                }
                if {$pin_used eq ""} {
                    continue
                }
                incr timed
                set pin_margin [expr {$late ? $budget - $pin_used : $pin_used - $budget}]
                if {$margin eq "" || $pin_margin < $margin} {
                    set margin $pin_margin
                    set used $pin_used
                    set margin_pin [get_full_name $pin]
                }
            }
            set figures [lmap value [list $used $margin $slack] {expr {$value eq "" ? "none" : [ps $value]}}]
            row ports $slice $group $direction $check $count $timed $constant [ps $budget] {*}$figures [ps $reference] \
                $margin_pin $slack_pin
        }
    }
}
puts "flat timing: port groups of [llength $slices] slices"

# Record hold at every input of every counter macro
set all_pins 0
set all_timed 0
set all_constant 0
set all_worst ""
set all_pin none
foreach macro [get_cells -hier -filter "ref_name == fakeregfile_128x64"] {
    set pins 0
    set timed 0
    set constant 0
    set worst ""
    set worst_pin none
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
            continue
        }
        incr pins
        set slack [get_property $pin slack_min]
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            incr constant
        } elseif {[finite $slack]} {
            incr timed
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_pin [get_full_name $pin]
            }
        }
    }
    row counter_hold [get_full_name $macro] $pins $timed $constant [expr {$pins - $timed - $constant}] \
        [expr {$worst eq "" ? "none" : [ps $worst]}] $worst_pin
    incr all_pins $pins
    incr all_timed $timed
    incr all_constant $constant
    if {$worst ne "" && ($all_worst eq "" || $worst < $all_worst)} {
        set all_worst $worst
        set all_pin $worst_pin
    }
}
row counter_hold all $all_pins $all_timed $all_constant [expr {$all_pins - $all_timed - $all_constant}] \
    [expr {$all_worst eq "" ? "none" : [ps $all_worst]}] $all_pin
puts "flat timing: hold at $all_pins counter macro inputs, worst [ps $all_worst] ps"

# Record the skew of each clock as the timer reports it
proc skew_rows {scope} {
    foreach check {setup hold} {
        with_output_to_variable text {report_clock_skew -$check -digits 3}
        foreach block [lrange [split [string map [list "Clock " \x01] $text] \x01] 1 end] {
            set clock [lindex [split $block \n] 0]
            if {[regexp {(-?[0-9.]+) source latency (\S+)} $block -> latency source] &&
                [regexp {(-?[0-9.]+) target latency (\S+)} $block -> latency target] &&
                [regexp "(-?\[0-9.\]+) $check skew" $block -> skew]} {
                row skew $scope $clock $check [ps $skew] $source $target
            } else {
                row skew $scope $clock $check none none none
            }
        }
    }
}
skew_rows all_sinks

# Record the skew between registers alone
# Disable the macros' clock pins and the clock gates' enable checks, so that only paths between registers remain.
# This changes what the timer sees, so it comes last.
set_disable_timing $macro_clock_pins
set_disable_timing -from CLK -to ENA [get_lib_cells */ICG*]
set_disable_timing -from CLK -to SE [get_lib_cells */ICG*]
skew_rows registers
puts "flat timing: clock skew of all sinks and of registers alone"

# Write the report
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set peak none
set status [open /proc/self/status]
foreach line [split [read $status] \n] {
    if {[regexp {^VmHWM:\s+(\d+) kB} $line -> kilobytes]} {
        set peak [expr {$kilobytes / 1024}]
    }
}
close $status
row session run_s [format %.0f $seconds]
row session peak_mb $peak
set headers {
    session {key,value}
    slack {check,worst_ps,tns_ps,startpoint,endpoint}
    insertion {level,clock,kind,pins,min_ps,max_ps,mean_ps}
    ports {instance,group,direction,check,pins,timed,constant,budget_ps,used_ps,margin_ps,slack_ps,reference_ps,margin_pin,slack_pin}
    counter_hold {macro,pins,timed,constant,untimed,worst_ps,worst_pin}
    skew {scope,clock,check,skew_ps,source,target}
}
set file [open $out/flat_timing.txt w]
puts $file "# Written by flow/flat/flat_timing.tcl"
foreach {section header} $headers {
    if {![dict exists $sections $section]} {
        continue
    }
    puts $file "\[$section\]"
    puts $file $header
    puts $file [join [dict get $sections $section] \n]
}
puts $file {[end]}
close $file
puts "flat timing: wrote $out/flat_timing.txt in [format %.0f $seconds] s, peak $peak MB"
