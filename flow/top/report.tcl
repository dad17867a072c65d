# Top stage report

# Read the stage at both corners, each with the slices' own view
define_corners slow fast
foreach lib $::env(REPORT_SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(REPORT_FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(REPORT_ODB)
set extracted [expr {$::env(REPORT_PARASITICS) eq "extraction"}]
if {!$extracted} {
    read_sdc $::env(REPORT_SDC)
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(REPORT_PROPAGATED) && !$extracted} {
    set_propagated_clock [all_clocks]
}

# Take the wires of the stage
switch $::env(REPORT_PARASITICS) {
    placement {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    global_routing {
        estimate_parasitics -global_routing
    }
    extraction {
        extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    }
    default {
        error "report: unknown parasitics '$::env(REPORT_PARASITICS)'"
    }
}

# Read the project's constraints on the extracted tree, as sign-off does
# The stage's SDC keeps the reference registers of the port budgets from the time the tree was built.
if {$extracted} {
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) func
    read_sdc $::env(REPORT_PROJECT_SDC)
    set_propagated_clock [all_clocks]
}

# Name the port budgets' reference registers at each corner, which sign-off picks alike with one corner loaded
if {[info exists ::port_references]} {
    set arrivals [::clock_arrival::sinks clk]
    foreach {budget corner} {late slow early fast} {
        set reference [dict get $::port_references $budget]
        if {[llength $reference] != 4 || ![dict exists $arrivals $corner]} {
            puts "reference $corner: none"
            continue
        }
        set pins [dict get $arrivals $corner]
        set pin [lindex $reference 3]
        set at [expr {[dict exists $pins $pin] ? [format %.2f [dict get $pins $pin]] : "?"}]
        puts [format "reference %s: %s at %s ps, mean of %d registers %.2f ps" $corner [get_full_name $pin] $at \
            [dict size $pins] [::clock_arrival::mean $pins]]
    }
}

# Count cells, leaving out fill, taps and decaps
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set physical 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
        set physical [expr {$physical + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
}
puts [format "cells %d, cell area %.1f um2, macro area %.1f um2, core %.1f um2, utilization %.1f%%, SLVT %d (%.1f%%)" \
    $cells $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
    $slvt [expr {100.0 * $slvt / $cells}]]

# Print the worst slack over all path groups and the total negative slack of each corner
proc slack_line {check corner} {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set worst ""
    set group ""
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set group [get_full_name [get_property $path endpoint]]
        }
    }
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
    if {$worst eq ""} {
        puts [format "%s %s: worst none, total negative %.1f ps" $check $corner $total]
    } else {
        puts [format "%s %s: worst %.1f ps at %s, total negative %.1f ps" $check $corner $worst $group $total]
    }
}
foreach corner {slow fast} {
    slack_line setup $corner
    slack_line hold $corner
}

source [file join [file dirname [info script]] clock_means.tcl]

# Print early, late and mean arrival over a set of pins
proc clock_line {label pins corner clock} {
    set early 1e9
    set late -1e9
    set means {}
    foreach pin $pins {
        set range [arrival_range $pin $corner $clock]
        if {![llength $range]} {
            continue
        }
        lassign $range low high
        set early [expr {min($early, $low)}]
        set late [expr {max($late, $high)}]
        lappend means [expr {($low + $high) / 2}]
    }
    if {![llength $means]} {
        puts "clock $corner $label: no clocked pins"
        return {}
    }
    set mean [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
    puts [format "clock %s %s: %d pins, insertion %.1f to %.1f ps, mean %.1f ps, means within %.1f ps" $corner $label \
        [llength $means] $early $late $mean [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
    return $mean
}

if {$::env(REPORT_PROPAGATED)} {
    # Sort the clock pins: slices by level, counter macros, core registers by the level they sit beside, fabric registers
    set slice_pins {}
    set level_bounds {}
    foreach inst [$block getInsts] {
        if {[regexp {^g_slice\\?\[(\d+)\\?\]\.u_slice$} [$inst getName] -> index]} {
            set level [expr {$index / 2}]
            dict lappend slice_pins $level [get_pins "[$inst getName]/clk"]
            set box [$inst getBBox]
            dict set level_bounds $level [list [$box yMin] [$box yMax]]
        }
    }
    set levels [lsort -integer [dict keys $slice_pins]]
    set counter_pins {}
    set fabric_pins {}
    set core_pins {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set ref [get_property $cell ref_name]
        if {$ref eq "acl_slice"} {
            continue
        }
        if {$ref eq "fakeregfile_128x64"} {
            lappend counter_pins $pin
            continue
        }
        set clocks [get_property $pin clocks]
        if {[llength $clocks] && [get_full_name [lindex $clocks 0]] eq "hclk"} {
            lappend fabric_pins $pin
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
        dict lappend core_pins $nearest $pin
    }

    # Print each level's slice pins and spine registers against the slices' register mean
    foreach corner {slow fast} {
        set inside [slice_register_mean $corner]
        foreach level $levels {
            set pin_mean [clock_line "level $level slice pins" [dict get $slice_pins $level] $corner clk]
            set spine_mean ""
            if {[dict exists $core_pins $level]} {
                set spine_mean [clock_line "level $level spine registers" [dict get $core_pins $level] $corner clk]
            }
            if {$inside ne "" && $pin_mean ne "" && $spine_mean ne ""} {
                puts [format "clock %s level %d: slice register mean %.1f ps (pin %.1f + inside %.1f), spine registers %+.1f ps from it" \
                    $corner $level [expr {$pin_mean + $inside}] $pin_mean $inside [expr {$spine_mean - $pin_mean - $inside}]]
            }
        }
        clock_line "counter macros" $counter_pins $corner clk
        clock_line "fabric registers" $fabric_pins $corner hclk
    }

    # Print the slew at the clock pins of the top's own registers
    set slew 0.0
    foreach pins [concat [dict values $core_pins] [list $fabric_pins]] {
        foreach pin $pins {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
    }
    puts [format "clock slew at registers up to %.1f ps, the worst of both corners" $slew]
    report_clock_skew -corner slow
    report_clock_skew -corner fast -hold
}

# Limits
puts [format "limits: %d slew, %d capacitance, %d fanout violations" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# Worst endpoints and paths
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 20 -format end
    report_checks -path_delay min -corner $corner -group_path_count 20 -format end
}
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1 \
    -format full_clock_expanded
report_checks -path_delay min -corner fast -group_path_count 3 -fields {slew cap fanout} -digits 1 \
    -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
