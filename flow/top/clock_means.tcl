# Clock arrival over sets of pins

# Clock arrival at a pin, early and late, less the source latency
proc arrival_range {pin corner clock} {
    set source_latency [get_property [get_ports $clock] arrival_max_rise]
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return {}
    }
    return [list [expr {$early - $source_latency}] [expr {$late - $source_latency}]]
}

# Mean of the early and late arrival over a set of pins, or an empty string
proc clock_mean {pins corner clock} {
    set means {}
    foreach pin $pins {
        set range [arrival_range $pin $corner $clock]
        if {[llength $range]} {
            lappend means [expr {([lindex $range 0] + [lindex $range 1]) / 2}]
        }
    }
    if {![llength $means]} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
}

# Read the slices' own register mean from their final report
proc slice_register_mean {corner} {
    if {![info exists ::env(REPORT_SLICE_TIMING)] || ![file exists $::env(REPORT_SLICE_TIMING)]} {
        return ""
    }
    set text [read [open $::env(REPORT_SLICE_TIMING)]]
    if {[regexp "clock $corner registers: \[^\n\]* mean (\[-0-9.\]+) ps" $text -> mean]} {
        return $mean
    }
    return ""
}
