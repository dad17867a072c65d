# Slice input budgets

# The slice views check hold at each input against the clock at the slice's own pin, which asks less than the 0 ps
# that the slice's constraints give the pin from the mean clock arrival at the slice's registers. A level whose slice
# pins take the clock late and whose broadcast registers clock early can pass the view's check and still miss the
# budget, so the slice inputs are measured here as the flat check measures them.
source [file join [file dirname [info script]] clock_means.tcl]

# Label of the messages, which the caller may set to its stage
if {![info exists ::slice_budget_label]} {
    set ::slice_budget_label "slice budgets"
}

# Find each slice's inputs that match the patterns, and its register mean at both corners
proc find_slice_inputs {patterns} {
    set inside_slow [slice_register_mean slow]
    set inside_fast [slice_register_mean fast]
    if {$inside_slow eq "" || $inside_fast eq ""} {
        error "$::slice_budget_label: no slice register mean in $::env(REPORT_SLICE_TIMING)"
    }
    set ::slice_inputs {}
    set ::slice_input_owner {}
    set ::slice_references {}
    foreach slice [get_cells -filter "ref_name == acl_slice" *] {
        set name [get_full_name $slice]
        set clock_pin [get_pins -of_objects $slice -filter "lib_pin_name == clk"]
        dict set ::slice_references $name hold [expr {[clock_mean $clock_pin fast clk] + $inside_fast}]
        dict set ::slice_references $name setup [expr {[clock_mean $clock_pin slow clk] + $inside_slow}]
        foreach pin [get_pins -of_objects $slice -filter "direction == input"] {
            foreach pattern $patterns {
                if {[string match $pattern [get_property $pin lib_pin_name]]} {
                    dict lappend ::slice_inputs $name $pin
                    dict set ::slice_input_owner [get_full_name $pin] $name
                    break
                }
            }
        }
    }
}

# Budget use of a slice input at its worst edge, from the mean clock arrival at the slice's registers
proc slice_input_used {pin kind} {
    set delay [expr {$kind eq "setup" ? "max" : "min"}]
    set corner [expr {$kind eq "setup" ? "slow" : "fast"}]
    set reference [dict get $::slice_references [dict get $::slice_input_owner [get_full_name $pin]] $kind]
    set used ""
    foreach edge {-rise_to -fall_to} {
        set path [lindex [find_timing_paths $edge $pin -path_delay $delay -corner $corner -group_path_count 1] 0]
        if {$path eq ""} {
            continue
        }
        set edge_used [expr {[get_property [lindex [get_property $path points] end] arrival] - $reference}]
        if {$used eq "" || ($kind eq "setup" ? $edge_used > $used : $edge_used < $used)} {
            set used $edge_used
        }
    }
    return $used
}

# Worst setup slack at SS of a set of paths, and the worst setup use of the slice inputs among their ends
proc setup_ends {paths} {
    set slack 1000.0
    set used -1000.0
    foreach path $paths {
        set slack [expr {min($slack, [get_property $path slack])}]
        set pin [get_property $path endpoint]
        if {[dict exists $::slice_input_owner [get_full_name $pin]]} {
            set used [expr {max($used, [slice_input_used $pin setup])}]
        }
    }
    return [list $slack $used]
}

# Worst hold use at FF and setup use at SS of each slice's inputs
proc slice_input_summary {label} {
    dict for {slice pins} $::slice_inputs {
        set hold ""
        set setup ""
        foreach pin $pins {
            set used [slice_input_used $pin hold]
            if {$used ne "" && ($hold eq "" || $used < $hold)} {
                set hold $used
                set hold_pin [get_full_name $pin]
            }
            set used [slice_input_used $pin setup]
            if {$used ne "" && ($setup eq "" || $used > $setup)} {
                set setup $used
                set setup_pin [get_full_name $pin]
            }
        }
        puts [format "%s: %s inputs %s, hold use %.1f ps at FF at %s, setup use %.1f ps at SS at %s" \
            $::slice_budget_label $slice $label $hold $hold_pin $setup $setup_pin]
    }
}

# Ask the hold repair for the budget at each slice input edge that uses less of it than the floor
# A minimum delay at the pin takes the place of the view's hold check and still counts from the clock at the slice pin,
# with the view's hold time and the common path credit. Each edge gets the value that turns its check into its budget
# use less the floor, lowered by the repair's own hold margin, which the repair adds to every check. An edge whose
# value would be negative keeps the view's check, which then asks more than the budget. The value rests on the wires
# at hand, so the routed design must be loaded and extracted.
proc hold_slice_input_budgets {patterns floor margin} {
    find_slice_inputs $patterns
    set count 0
    dict for {slice pins} $::slice_inputs {
        set reference [dict get $::slice_references $slice hold]
        foreach pin $pins {
            foreach edge {-rise_to -fall_to} {
                set path [lindex [find_timing_paths $edge $pin -path_delay min -corner fast -group_path_count 1] 0]
                if {$path eq ""} {
                    continue
                }
                set arrival [get_property [lindex [get_property $path points] end] arrival]
                if {$arrival - $reference >= $floor} {
                    continue
                }
                set value [expr {$reference + $floor - $margin - ($arrival - [get_property $path slack])}]
                if {$value > 0} {
                    set_min_delay $edge $pin $value
                    incr count
                }
            }
        }
    }
    puts [format "%s: %d slice input edges below %.1f ps of hold use given a minimum delay" $::slice_budget_label \
        $count $floor]
    return $count
}

# Hold use of a slice output edge, counted back from the required time at the pin, and the pin's arrival
# The top's capture path asks for the data at the pin no later than the mean clock arrival at the slice's registers,
# since the slice's constraints give the outputs 0 ps of hold. The path's slack at the pin gives its required time.
proc slice_output_edge {pin edge reference} {
    set path [lindex [find_timing_paths $edge $pin -path_delay min -corner fast -group_path_count 1] 0]
    if {$path eq ""} {
        return {}
    }
    foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
            set arrival [get_property $point arrival]
            return [list [expr {$reference - ($arrival - [get_property $path slack])}] $arrival]
        }
    }
    return {}
}

# Slice outputs that match the patterns, by slice
proc find_slice_outputs {patterns} {
    set outputs {}
    foreach slice [get_cells -filter "ref_name == acl_slice" *] {
        foreach pin [get_pins -of_objects $slice -filter "direction == output"] {
            foreach pattern $patterns {
                if {[string match $pattern [get_property $pin lib_pin_name]]} {
                    dict lappend outputs [get_full_name $slice] $pin
                    break
                }
            }
        }
    }
    return $outputs
}

# Ask the hold repair for the budget at each slice output edge that uses less of it than the floor
# A minimum delay through the pin moves the capture check's zero to its value. The pin's arrival less the reference,
# plus the floor and less the repair's own margin, so asks the capture path to leave the floor inside the budget.
proc hold_slice_output_budgets {patterns floor margin} {
    set count 0
    dict for {slice pins} [find_slice_outputs $patterns] {
        set reference [dict get $::slice_references $slice hold]
        foreach pin $pins {
            foreach edge {-rise_through -fall_through} {
                set figures [slice_output_edge $pin $edge $reference]
                if {![llength $figures] || [lindex $figures 0] >= $floor} {
                    continue
                }
                set_min_delay $edge $pin [expr {[lindex $figures 1] - $reference + $floor - $margin}]
                incr count
            }
        }
    }
    puts [format "%s: %d slice output edges below %.1f ps of hold use given a minimum delay" $::slice_budget_label \
        $count $floor]
    return $count
}

# Worst hold use at FF of each slice's outputs that match the patterns
proc slice_output_summary {patterns label} {
    dict for {slice pins} [find_slice_outputs $patterns] {
        set reference [dict get $::slice_references $slice hold]
        set worst ""
        foreach pin $pins {
            foreach edge {-rise_through -fall_through} {
                set figures [slice_output_edge $pin $edge $reference]
                if {[llength $figures] && ($worst eq "" || [lindex $figures 0] < $worst)} {
                    set worst [lindex $figures 0]
                    set worst_pin [get_full_name $pin]
                }
            }
        }
        if {$worst ne ""} {
            puts [format "%s: %s outputs %s, hold use %.1f ps at FF at %s" $::slice_budget_label $slice $label \
                $worst $worst_pin]
        }
    }
}
