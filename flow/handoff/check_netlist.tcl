# Read-back of a level's netlist, parasitics and constraints

set level $::env(CHECK_LEVEL)
set cell_name [expr {[info exists ::env(CHECK_CELL)] ? $::env(CHECK_CELL) : $level}]
set mode $::env(CHECK_MODE)
set netlist_view $level/$level.v
set spef_views [lmap corner $::env(CHECK_SPEF_CORNERS) {list $corner $level/${level}_$corner.spef}]
set sdc_view $level/${level}_$mode.sdc

# Read the cells and macros of each corner
set corners slow
if {[llength $::env(CHECK_SPEF_CORNERS)] > 1} {
    set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [set ::env(CHECK_[string toupper $corner]_LIB_FILES)] {
        read_liberty -corner $corner $lib
    }
}

# Link the netlist
if {[catch {read_verilog $::env(CHECK_DIR)/$netlist_view; link_design $cell_name} message]} {
    puts "handoff FAIL $netlist_view unreadable ($message)"
    foreach pair $spef_views {
        puts "handoff FAIL [lindex $pair 1] not read, because the netlist did not link"
    }
    puts "handoff FAIL $sdc_view not read, because the netlist did not link"
    exit
}
set cells [get_cells -hierarchical *]
set blocks {}
set unbound 0
foreach cell $cells {
    if {[get_property $cell liberty_cell] eq ""} {
        incr unbound
    } elseif {![string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
        dict incr blocks [get_property $cell ref_name]
    }
}
set ports [llength [get_ports *]]
puts "handoff pins $netlist_view $ports"
set text "[llength $cells] cells"
if {[dict size $blocks]} {
    append text " ([join [lmap {name count} $blocks {format "%d %s" $count $name}] {, }])"
}
append text ", $ports ports"
if {$unbound} {
    puts "handoff FAIL $netlist_view $text, but $unbound cells without a timing view"
} else {
    puts "handoff ok $netlist_view $text"
}

# Read each corner's parasitics and count the loaded nets that they miss
# Drivers that load nothing, such as the spare outputs of full adders, have no wires in the extraction.
foreach pair $spef_views {
    lassign $pair corner view
    if {[catch {read_spef -corner $corner $::env(CHECK_DIR)/$view} message]} {
        puts "handoff FAIL $view unreadable ($message)"
        continue
    }
    with_output_to_variable report {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
        puts "handoff FAIL $view gave no annotation report"
        continue
    }
    set loaded 0
    set unloaded 0
    foreach line [split $report \n] {
        set name [string trim $line]
        if {![string match */* $name] || ![llength [set pin [get_pins -quiet $name]]]} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            incr loaded
        } else {
            incr unloaded
        }
    }
    set text "$loaded loaded nets without wires, $partial in part, $unloaded drivers that load nothing"
    if {$loaded || $partial} {
        puts "handoff FAIL $view $text"
    } else {
        puts "handoff ok $view $text"
    }
}

# Read the constraints and find each reference pin in the netlist
if {[catch {read_sdc $::env(CHECK_DIR)/$sdc_view} message]} {
    puts "handoff FAIL $sdc_view unreadable ($message)"
    exit
}
set file [open $::env(CHECK_DIR)/$sdc_view]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $file]]]
close $file
set lost {}
foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> name
    if {![llength [get_pins -quiet $name]]} {
        lappend lost $name
    }
}
set clocks [lmap clock [all_clocks] {format "%s %s ps" [get_name $clock] [expr {round([get_property $clock period])}]}]
set text "clocks [join $clocks {, }], [llength $references] reference pins"
set problems {}
if {![llength $clocks]} {
    lappend problems "no clock"
}
if {![llength $references]} {
    lappend problems "no reference pin"
}
if {[llength $lost]} {
    lappend problems "[llength $lost] reference pins not in the netlist ([join $lost {, }])"
}
if {[llength $problems]} {
    puts "handoff FAIL $sdc_view $text, but [join $problems {, }]"
} else {
    puts "handoff ok $sdc_view $text, all in the netlist"
}
