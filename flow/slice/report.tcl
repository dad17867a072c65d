# Slice stage report

# Read the stage at both corners
define_corners slow fast
foreach lib $::env(REPORT_SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(REPORT_FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(REPORT_PROPAGATED)} {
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
        read_spef $::env(REPORT_SPEF)
    }
    default {
        error "report: unknown parasitics '$::env(REPORT_PARASITICS)'"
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
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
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
    set worst none
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst ne "none"} {
        set worst [format %.1f $worst]
    }
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
    puts [format "%s %s: worst %s ps, total negative %.1f ps" $check $corner $worst $total]
}
foreach corner {slow fast} {
    slack_line setup $corner
    slack_line hold $corner
}

# Print the clock arrival at registers and macros, early and late with derates, less the source latency
proc clock_lines {registers macros} {
    set source_latency [get_property [get_ports clk] arrival_max_rise]
    foreach corner {slow fast} {
        foreach kind {registers macros} {
            set means {}
            set early 1e9
            set late -1e9
            foreach pin [set $kind] {
                with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
                regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> min_arrival max_arrival
                set early [expr {min($early, $min_arrival - $source_latency)}]
                set late [expr {max($late, $max_arrival - $source_latency)}]
                lappend means [expr {($min_arrival + $max_arrival) / 2 - $source_latency}]
            }
            puts [format "clock %s %s: insertion %.1f to %.1f ps, mean %.1f ps, means within %.1f ps" $corner $kind \
                $early $late [expr {[tcl::mathop::+ {*}$means] / [llength $means]}] \
                [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
        }
    }
}
if {$::env(REPORT_PROPAGATED)} {
    # Sort the clock pins into registers and macros
    set macro_masters {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macro_masters [[$inst getMaster] getName]
        }
    }
    set registers {}
    set macros {}
    set slew 0.0
    foreach pin [all_registers -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
            lappend macros $pin
        } else {
            lappend registers $pin
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
    }

    # Print arrival, slew and the timer's skew
    clock_lines $registers $macros
    puts [format "clock slew at registers up to %.1f ps, the worst of both corners" $slew]
    report_clock_skew -corner slow
    report_clock_skew -corner fast -hold
}

# Count limit violations
puts [format "limits: %d slew, %d capacitance, %d fanout violations" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# Report the worst endpoints and paths
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 20 -format end
    report_checks -path_delay min -corner $corner -group_path_count 20 -format end
}
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1 \
    -format full_clock_expanded
report_checks -path_delay min -corner fast -group_path_count 3 -fields {slew cap fanout} -digits 1 \
    -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
