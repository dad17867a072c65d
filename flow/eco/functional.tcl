# Functional ECO on the routed top

# The layout tool's Tcl has no package path of its own
if {[info exists ::env(ECO_TCL_PACKAGES)]} {
    lappend auto_path {*}$::env(ECO_TCL_PACKAGES)
}
package require json

set step_start [clock seconds]
set step_times {}
proc step_done {name} {
    set now [clock seconds]
    lappend ::step_times $name [expr {$now - $::step_start}]
    puts "eco: step $name [expr {$now - $::step_start}] s"
    set ::step_start $now
}

# Read each corner's cells and the routed top
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set_dont_use $::env(ECO_DONT_USE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Read the project's constraints on the propagated tree, as sign-off does
set ::clock_tree_built 1
proc read_constraints {} {
    read_sdc $::env(ECO_SDC)
    set_propagated_clock [all_clocks]
    foreach {budget corner} {late slow early fast} {
        set reference [dict get $::port_references $budget]
        set pin [expr {[llength $reference] == 4 ? [get_full_name [lindex $reference 3]] : "none"}]
        puts "eco: port budgets at $corner count from $pin"
    }
}

# Worst setup and hold at both corners, each line kept for the report
set timing_lines {}
proc report_slacks {label} {
    read_constraints
    foreach {kind corner} {setup slow hold slow setup fast hold fast} {
        set delay [expr {$kind eq "setup" ? "max" : "min"}]
        set worst [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1 \
            -endpoint_path_count 1] 0]
        set below [find_timing_paths -path_delay $delay -corner $corner -group_path_count 10000 \
            -endpoint_path_count 1 -slack_max 0.0]
        set line [format "%s: %s %s worst %.1f ps at %s, %d endpoints below 0 ps" $label $kind $corner \
            [get_property $worst slack] [get_full_name [get_property $worst endpoint]] [llength $below]]
        puts "eco: $line"
        lappend ::timing_lines $line
    }
}

# Worst slack at the changed registers' data pins
proc cone_slacks {label} {
    set slacks {}
    set pins [get_pins [lmap register $::changed_registers {string cat [$register getName] /D}]]
    foreach {kind corner} {setup slow hold fast} {
        set delay [expr {$kind eq "setup" ? "max" : "min"}]
        set worst [lindex [find_timing_paths -to $pins -path_delay $delay -corner $corner -sort_by_slack \
            -group_path_count 1 -endpoint_path_count 1] 0]
        set line [format "%s: changed registers %s %s worst %.1f ps at %s" $label $kind $corner \
            [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
        puts "eco: $line"
        lappend ::timing_lines $line
        lappend slacks [get_property $worst slack]
    }
    return $slacks
}

# Worst setup at SS and hold at FF with the port budgets counted from named reference registers
# The constraints pick the register nearest the mean clock arrival, and a shift of hundredths of a picosecond in that
# mean can pick another, with another common clock path. Timing against the released references tells the ECO's own
# effect on the port paths apart from that.
proc report_pinned {label references} {
    foreach {kind corner budget} {setup slow late hold fast early} {
        set ::env(TOP_CORE_REFERENCE) [dict get $references $budget]
        read_sdc $::env(ECO_SDC)
        set_propagated_clock [all_clocks]
        set delay [expr {$kind eq "setup" ? "max" : "min"}]
        set worst [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1 \
            -endpoint_path_count 1] 0]
        set line [format "%s, released references: %s %s worst %.1f ps at %s, budgets from %s" $label $kind $corner \
            [get_property $worst slack] [get_full_name [get_property $worst endpoint]] [dict get $references $budget]]
        puts "eco: $line"
        lappend ::timing_lines $line
    }
    unset ::env(TOP_CORE_REFERENCE)
    read_constraints
}

# Time the released layout on its own extracted wires
read_spef -corner slow $::env(ECO_START_SPEF)
read_spef -corner fast $::env(ECO_START_SPEF)
report_slacks start
set released_references [dict create]
foreach budget {late early} {
    dict set released_references $budget [get_full_name [lindex [dict get $::port_references $budget] 3]]
}
report_pinned start $released_references
step_done read

# Find an instance by its synthesized name, which the database keeps with escaped brackets
proc find_instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the database"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
    }
    return $iterm
}

# Take out the filler cells and start incremental global routing
remove_fillers
source [file join [file dirname [info script]] .. top route_layers.tcl]
global_route -start_incremental

# Remember the released instances, their placement and their own dont_touch
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [list $inst [$inst getPlacementStatus] [$inst getLocation] \
        [$inst isDoNotTouch]]
}
puts "eco: [dict size $start_status] instances in the released layout, filler cells left out"
step_done prepare

# Read the new cones
set channel [open $::env(ECO_CONES)]
set cones [json::json2dict [read $channel]]
close $channel

# Net of a start point, made if the start pin drives none yet
set start_nets [dict create]
set tie_count 0
proc start_net {start} {
    set key [list {*}$start]
    if {[dict exists $::start_nets $key]} {
        return [dict get $::start_nets $key]
    }
    switch [dict get $start kind] {
        register - macro {
            set iterm [find_iterm [find_instance [dict get $start instance]] [dict get $start pin]]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block "eco_start_[dict size $::start_nets]"]
                $iterm connect $net
            }
        }
        port {
            set bterm [$::block findBTerm [dict get $start name]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "eco: no port [dict get $start name] in the database"
            }
            set net [$bterm getNet]
        }
        constant {
            # Give every constant input a tie cell of its own, as the flow does
            set value [dict get $start value]
            set master [$::db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
            set tie [odb::dbInst_create $::block $master "eco_tie_$::tie_count"]
            set net [odb::dbNet_create $::block "eco_tie_net_$::tie_count"]
            [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
            incr ::tie_count
            return $net
        }
        default {
            error "eco: unknown start point $start"
        }
    }
    dict set ::start_nets $key $net
    return $net
}

# Create the new cones' cells and nets
set new_cells {}
set new_nets [dict create]
foreach cell [dict get $cones cells] {
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} {
        error "eco: no master [dict get $cell master]"
    }
    if {[$block findInst [dict get $cell name]] ne "NULL"} {
        error "eco: instance [dict get $cell name] exists already"
    }
    set inst [odb::dbInst_create $block $master [dict get $cell name]]
    lappend new_cells $inst
    dict for {pin connection} [dict get $cell pins] {
        if {[dict exists $connection start]} {
            set net [start_net [dict get $connection start]]
        } else {
            set name [dict get $connection net]
            if {![dict exists $new_nets $name]} {
                dict set new_nets $name [odb::dbNet_create $block $name]
            }
            set net [dict get $new_nets $name]
        }
        [find_iterm $inst $pin] connect $net
    }
}

# Move the changed registers' data pins to the new cones
set changed_registers {}
set released_nets [dict create]
foreach register [dict get $cones registers] {
    set inst [find_instance [dict get $register instance]]
    set iterm [find_iterm $inst [dict get $register pin]]
    set old [$iterm getNet]
    if {[dict exists $register start]} {
        set net [start_net [dict get $register start]]
    } else {
        set net [dict get $new_nets [dict get $register net]]
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set released_nets [$old getName] $old
    }
    $iterm connect $net
    lappend changed_registers $inst
}
set masters_before [dict create]
foreach inst $new_cells {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
puts "eco: [llength $new_cells] cells, [dict size $new_nets] nets and $tie_count tie cells added,\
    [dict size $start_nets] start nets and [llength $changed_registers] register data pins connected"

# Sweep the dead logic behind the released data pin nets
# A cell goes only when none of its outputs drives anything. Registers, macros, physical cells, dont_touch cells and
# every cell on a clock net stay, so that the clock tree, scan wiring and ports are never touched.
proc clock_cell {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc dead_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} ||
        [$inst isDoNotTouch] || [clock_cell $inst]} {
        return 0
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && [net_loads $net] > 0} {
            return 0
        }
    }
    return [expr {$outputs > 0}]
}

set removed {}
set kept_dead {}
set work [dict keys $released_nets]
while {[llength $work]} {
    set net [$block findNet [lindex $work end]]
    set work [lrange $work 0 end-1]
    if {$net eq "NULL" || [net_loads $net] > 0} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![dead_cell $inst]} {
            if {[$inst isDoNotTouch]} {
                lappend kept_dead [$inst getName]
            }
            continue
        }
        set inputs {}
        foreach pin [$inst getITerms] {
            set pin_net [$pin getNet]
            if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$pin isOutputSignal]} {
                dict unset released_nets [$pin_net getName]
                odb::dbNet_destroy $pin_net
            } else {
                lappend inputs $pin_net
            }
        }
        lappend removed [$inst getName]
        dict unset start_status [$inst getName]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            dict set released_nets [$input getName] $input
            lappend work [$input getName]
        }
        break
    }
}
set channel [open $::env(ECO_REPORTS_DIR)/eco_removed_instances.txt w]
puts $channel [join [lsort $removed] \n]
close $channel
puts "eco: [llength $removed] dead cells removed, listed in $::env(ECO_REPORTS_DIR)/eco_removed_instances.txt"
if {[llength $kept_dead]} {
    puts "eco: [llength $kept_dead] dead cells kept because they are dont_touch: [lsort $kept_dead]"
}
step_done edit

# Place each new cell at the mean of its connections, the released pins held where they are
set anchors [dict create]
set neighbours [dict create]
foreach inst $new_cells {
    set name [$inst getName]
    dict set anchors $name {}
    dict set neighbours $name {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            set other_name [$other_inst getName]
            if {$other_name eq $name} {
                continue
            }
            if {[dict exists $start_status $other_name]} {
                set box [$other_inst getBBox]
                dict lappend anchors $name [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                    [expr {([$box yMin] + [$box yMax]) / 2}]]
            } else {
                dict lappend neighbours $name $other_name
            }
        }
    }
}
set all_anchors [concat {*}[dict values $anchors]]
set sum_x 0.0
set sum_y 0.0
foreach point $all_anchors {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
}
set centre [list [expr {$sum_x / [llength $all_anchors]}] [expr {$sum_y / [llength $all_anchors]}]]
set position [dict create]
foreach inst $new_cells {
    dict set position [$inst getName] $centre
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_cells {
        set name [$inst getName]
        set points [dict get $anchors $name]
        foreach other [dict get $neighbours $name] {
            lappend points [dict get $position $other]
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        dict set position $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
}
foreach inst $new_cells {
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# Lock every released cell, or give each its own status back
proc lock_released {lock} {
    dict for {name entry} $::start_status {
        [lindex $entry 0] setPlacementStatus [expr {$lock ? "LOCKED" : [lindex $entry 1]}]
    }
}

proc released_moved {} {
    set moved 0
    dict for {name entry} $::start_status {
        set inst [lindex $entry 0]
        if {[$inst getLocation] ne [lindex $entry 2]} {
            puts "eco: $name ([[$inst getMaster] getName]) moved from [lindex $entry 2] to [$inst getLocation]"
            incr moved
        }
    }
    return $moved
}

# Legalize the new cells with every released cell locked
lock_released 1
detailed_placement
lock_released 0
if {[released_moved]} {
    error "eco: legalization moved released cells"
}
global_connect
report_slacks placed
cone_slacks placed
step_done place

# Repair only the new cones: every released cell, and every released net that no new cell reaches, is dont_touch
proc cone_state {} {
    set state [dict create]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_status $name]} {
            continue
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets [$net getName]
            }
        }
        dict set state $name [list [[$inst getMaster] getName] [$inst getLocation] $nets]
    }
    return $state
}

proc repair_cones {} {
    set touchable [dict create]
    dict for {name entry} [cone_state] {
        foreach net [lindex $entry 2] {
            dict set touchable $net 1
        }
    }
    set held {}
    foreach net [$::block getNets] {
        if {![dict exists $touchable [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    dict for {name entry} $::start_status {
        [lindex $entry 0] setDoNotTouch 1
    }
    puts "eco: [dict size $::start_status] released cells and [llength $held] released nets held for repair"

    # Keep the released cells locked through the repair too, whose own legalizing shifts dont_touch cells
    lock_released 1
    repair_design
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    detailed_placement
    lock_released 0
    foreach net $held {
        $net setDoNotTouch 0
    }
    dict for {name entry} $::start_status {
        [lindex $entry 0] setDoNotTouch [lindex $entry 3]
    }
    set moved [released_moved]
    incr ::moved_total $moved
    if {$moved} {
        error "eco: repair or legalization moved released cells"
    }
    global_connect
}

# Nets of the new cells that a repair added, removed, resized or moved
proc changed_nets {before after} {
    set nets [dict create]
    dict for {name entry} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $entry} {
            continue
        }
        foreach net [lindex $entry 2] {
            dict set nets $net 1
        }
        if {[dict exists $before $name]} {
            foreach net [lindex [dict get $before $name] 2] {
                dict set nets $net 1
            }
        }
    }
    dict for {name entry} $before {
        if {![dict exists $after $name]} {
            foreach net [lindex $entry 2] {
                dict set nets $net 1
            }
        }
    }
    return [dict keys $nets]
}

# Route again the named nets and every net without wires, then count the router's violations
set rerouted [dict create]
set drc_report $::env(ECO_REPORTS_DIR)/eco_route_drc.rpt
proc route_nets {names label} {
    set count 0
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
            [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            dict set ::rerouted [$net getName] 1
            incr count
        }
    }
    puts "eco: $label: $count nets to route"
    global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS_DIR)/eco_congestion.rpt
    estimate_parasitics -global_routing
    report_slacks "$label global route"
    cone_slacks "$label global route"
    step_done "$label global_route"

    detailed_route -output_drc $::drc_report -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1
    set ::violations 0
    if {[file exists $::drc_report]} {
        set channel [open $::drc_report]
        foreach line [split [read $channel] \n] {
            if {[string match "violation type:*" [string trim $line]]} {
                incr ::violations
            }
        }
        close $channel
    }
    set ::unrouted 0
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
            [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr ::unrouted
        }
    }
    puts "eco: $label: $::violations router violations, $::unrouted nets without wires"
    step_done "$label detailed_route"
}

# Extract the wires and time them at both corners
define_process_corner -ext_model_index 0 X
proc extract_wires {} {
    extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
    write_spef $::env(ECO_RESULTS_DIR)/6_final.spef
    read_spef -corner slow $::env(ECO_RESULTS_DIR)/6_final.spef
    read_spef -corner fast $::env(ECO_RESULTS_DIR)/6_final.spef
}

# Repair on the placement's estimates and route the changed nets
set changed [lmap net [concat [dict values $start_nets] [dict values $released_nets]] {$net getName}]
set moved_total 0
repair_cones
report_slacks repaired
cone_slacks repaired
step_done repair
route_nets $changed route

# Repair again on extracted wires while the new cones miss their margins
# Placement estimates take the new cones' long select nets for shorter than the router makes them.
set round 0
while 1 {
    extract_wires
    report_slacks "extracted $round"
    lassign [cone_slacks "extracted $round"] setup hold
    step_done "extract $round"
    if {$setup >= $::env(ECO_SETUP_MARGIN) && $hold >= $::env(ECO_HOLD_MARGIN)} {
        break
    }
    if {[incr round] > $::env(ECO_REPAIR_ROUNDS)} {
        puts "eco: the new cones still miss their margins after $::env(ECO_REPAIR_ROUNDS) rounds on extracted wires"
        break
    }
    global_route -start_incremental
    set before [cone_state]
    repair_cones
    step_done "repair $round"
    route_nets [changed_nets $before [cone_state]] "round $round"
}

# Count what the repair added and resized, and the added cells by their final master
set repair_cells {}
set resized {}
set added_masters [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        continue
    }
    dict incr added_masters [[$inst getMaster] getName]
    if {[dict exists $masters_before $name]} {
        if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
            lappend resized "$name [dict get $masters_before $name] [[$inst getMaster] getName]"
        }
    } elseif {![string match eco_tie_* $name]} {
        lappend repair_cells $inst
    }
}
puts "eco: repair added [llength $repair_cells] cells and resized [llength $resized] new cells"
set rerouted [dict keys $rerouted]
set channel [open $::env(ECO_REPORTS_DIR)/eco_rerouted_nets.txt w]
puts $channel [join [lsort $rerouted] \n]
close $channel
puts "eco: [llength $rerouted] nets routed again, listed in $::env(ECO_REPORTS_DIR)/eco_rerouted_nets.txt"

# Fill the rows again, and extract the final wires
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement
step_done fill
extract_wires
report_slacks final
cone_slacks final
report_pinned final $released_references
step_done extract

write_db $::env(ECO_RESULTS_DIR)/6_final.odb
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $::env(ECO_RESULTS_DIR)/6_final.def

# Leave physical-only cells out of the netlist, as the stock final step does
set physical {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
            }
        }
        if {[string match {CORE_SPACER} [$master getType]] || [string match {CORE_WELLTAP} [$master getType]] ||
            [string match {CORE_ANTENNACELL} [$master getType]] || [string match ENDCAP* [$master getType]] ||
            (![llength [get_lib_cells -quiet */[$master getName]]] && !$signal)} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(ECO_RESULTS_DIR)/6_final.v
step_done write

# Report
set channel [open $::env(ECO_REPORTS_DIR)/eco_report.txt w]
puts $channel "cells added: [expr {[llength $new_cells] + [llength $repair_cells] + $tie_count}]\
    ([llength $new_cells] of the new cones, [llength $repair_cells] by repair, $tie_count tie cells)"
foreach master [lsort [dict keys $added_masters]] {
    puts $channel "  [dict get $added_masters $master] $master"
}
puts $channel "cells removed: [llength $removed], listed in eco_removed_instances.txt"
puts $channel "cells resized by repair: [llength $resized]"
foreach entry $resized {
    puts $channel "  $entry"
}
puts $channel "released cells moved: $moved_total"
puts $channel "nets routed again: [llength $rerouted], listed in eco_rerouted_nets.txt"
puts $channel "router violations: $violations"
puts $channel "nets left without wires: $unrouted"
foreach line $timing_lines {
    puts $channel "timing $line"
}
foreach {name seconds} $step_times {
    puts $channel "step $name $seconds s"
}
close $channel
puts "eco: report in $::env(ECO_REPORTS_DIR)/eco_report.txt"
