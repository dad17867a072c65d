# Top ECO on the routed database

# Read each corner's cells, the routed level and its extracted wires at each corner
# One SPEF read without a corner would leave the fast corner without wires.
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_ODB)

# Fill in the supply mesh above the signal layers
source [file join [file dirname [info script]] mesh.tcl]
# Keep the grid's own M8 pitch in the spine above and below the counter block, over the clock trunk
set keep_outs {}
if {[info exists ::env(ECO_MESH_SPINE_MARGIN)] && $::env(ECO_MESH_SPINE_MARGIN) ne ""} {
    dict set keep_outs M8 [spine_keep_outs $::env(ECO_MESH_SPINE_MARGIN)]
}
densify_supply_mesh $::env(ECO_MESH_PITCH) $keep_outs

# Extract the wires again, since the mesh adds capacitance to the M7 wires under it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $::env(ECO_SPEF)
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

# Read the project's constraints on the extracted tree, as sign-off does
# The flow's own SDC keeps the reference registers that were nearest the mean clock arrival when the tree was
# built, and the routed tree has others.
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
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set setup_target $::env(ECO_SETUP_MARGIN)
set hold_target $::env(ECO_HOLD_MARGIN)

# Worst slack at an endpoint pin at one corner, or a large value where nothing is timed
proc endpoint_slack {pin kind corner} {
    set delay [expr {$kind eq "setup" ? "max" : "min"}]
    set paths [find_timing_paths -to $pin -path_delay $delay -corner $corner -group_path_count 1]
    if {![llength $paths]} {
        return 1000.0
    }
    return [get_property [lindex $paths 0] slack]
}

# Flavour twin of a cell, with the same layout and pins: R, L and SL differ only in their implants
proc flavour_twin {master flavour} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem current] || $current eq $flavour} {
        return "NULL"
    }
    return [[ord::get_db] findMaster $stem$flavour]
}

# Cells of a path that drive one load alone, so that a swap changes no other path
proc single_load_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set net [get_nets -of_objects $pin]
        if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
            continue
        }
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
            lappend cells $inst
        }
    }
    return $cells
}

# Trade one flavour step on a path's cells until the endpoint meets both targets, or nothing helps
# A faster flavour takes setup delay at SS and hold delay at FF together, so each step is kept only if the other
# check still holds its target.
proc trade_endpoint {pin kind order} {
    set other [expr {$kind eq "setup" ? "hold" : "setup"}]
    set corner [expr {$kind eq "setup" ? "slow" : "fast"}]
    set other_corner [expr {$kind eq "setup" ? "fast" : "slow"}]
    set target [expr {$kind eq "setup" ? $::setup_target : $::hold_target}]
    set other_target [expr {$kind eq "setup" ? $::hold_target : $::setup_target}]
    set swaps {}
    set delay [expr {$kind eq "setup" ? "max" : "min"}]
    set path [lindex [find_timing_paths -to $pin -path_delay $delay -corner $corner -group_path_count 1] 0]
    foreach inst [single_load_cells $path] {
        foreach flavour $order {
            set slack [endpoint_slack $pin $kind $corner]
            if {$slack >= $target} {
                return $swaps
            }
            set twin [flavour_twin [$inst getMaster] $flavour]
            if {$twin eq "NULL"} {
                continue
            }
            set before [$inst getMaster]
            $inst swapMaster $twin
            if {[endpoint_slack $pin $kind $corner] > $slack &&
                [endpoint_slack $pin $other $other_corner] >= $other_target} {
                lappend swaps "[$inst getName] [$before getName] [$twin getName]"
            } else {
                $inst swapMaster $before
            }
        }
    }
    return $swaps
}

# Worst slack of the paths that start at a set of cells, at one corner
proc launch_slack {cells kind corner} {
    set delay [expr {$kind eq "setup" ? "max" : "min"}]
    set paths [find_timing_paths -from $cells -path_delay $delay -corner $corner -group_path_count 1]
    if {![llength $paths]} {
        return 1000.0
    }
    return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

# Delay the clock of port registers whose window leaves hold to spare
# A key input register that misses setup at SS with hold to spare at FF takes its clock later. The leaf clock buffers
# that drive such registers step to slower flavours, which delay the clock about twice as much at SS as at FF. A step
# is kept only if the registers' setup improves, every load's hold at FF keeps its margin, and the paths that the
# loads launch keep theirs.
proc delay_port_clocks {pattern setup_margin hold_margin} {
    set block [ord::get_db_block]
    set drivers {}
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} {
            continue
        }
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$clock getNet] getITerms] {
            if {[$iterm isOutputSignal] && ![[$iterm getInst] isDoNotTouch]} {
                dict set drivers [[$iterm getInst] getName] [$iterm getInst]
            }
        }
    }
    set swaps {}
    dict for {name driver} $drivers {
        set net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        set loads {}
        set port_loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            lappend loads [$load getName]
            if {[string match $pattern [$load getName]] && [[$load getMaster] isSequential]} {
                lappend port_loads [$load getName]
            }
        }
        if {![llength $port_loads]} {
            continue
        }

        # Judge setup on the port registers, and hold and the launched paths on every load of the buffer
        set cells [get_cells $loads]
        set port_pins [get_pins -of_objects [get_cells $port_loads] -filter "direction == input && name == D"]
        set data_pins [get_pins -quiet -of_objects $cells -filter "direction == input && name != CLK"]
        foreach flavour {L R} {
            set setup [tcl::mathfunc::min {*}[lmap pin $port_pins {endpoint_slack $pin setup slow}]]
            if {$setup >= $setup_margin} {
                break
            }
            set twin [flavour_twin [$driver getMaster] $flavour]
            if {$twin eq "NULL"} {
                continue
            }
            set before [$driver getMaster]
            $driver swapMaster $twin
            set after_setup [tcl::mathfunc::min {*}[lmap pin $port_pins {endpoint_slack $pin setup slow}]]
            set after_hold [tcl::mathfunc::min {*}[lmap pin $data_pins {endpoint_slack $pin hold fast}]]
            set launch_setup [launch_slack $cells setup slow]
            set launch_hold [launch_slack $cells hold fast]
            puts [format "eco: %s %s, %d of %d loads port registers, setup %.1f to %.1f ps, hold %.1f ps,\
                launched setup %.1f ps and hold %.1f ps" $name [$twin getName] [llength $port_loads] [llength $loads] \
                $setup $after_setup $after_hold $launch_setup $launch_hold]
            if {$after_setup > $setup && $after_hold >= $hold_margin &&
                $launch_setup >= $::setup_target && $launch_hold >= $::hold_target} {
                lappend swaps "$name [$before getName] [$twin getName]"
            } else {
                $driver swapMaster $before
                break
            }
        }
    }
    return $swaps
}

set swaps {}
if {[info exists ::env(ECO_PORT_CLOCK_PATTERN)] && $::env(ECO_PORT_CLOCK_PATTERN) ne ""} {
    set swaps [delay_port_clocks $::env(ECO_PORT_CLOCK_PATTERN) $::env(ECO_PORT_SETUP_MARGIN) \
        $::env(ECO_PORT_HOLD_MARGIN)]
    puts "eco: [llength $swaps] clock buffers of $::env(ECO_PORT_CLOCK_PATTERN) stepped to a slower flavour"

    # Read the constraints again, since the delayed clocks move the mean arrival that picks the reference registers
    read_constraints
}

# Setup misses at SS: faster flavours, while hold at FF keeps its margin
set failing [find_timing_paths -path_delay max -corner slow -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $setup_target]
puts "eco: [llength $failing] endpoints below $setup_target ps of setup at SS"
foreach path $failing {
    set pin [get_property $path endpoint]
    lappend swaps {*}[trade_endpoint $pin setup {L SL}]
}
read_constraints

# Hold misses at FF: slower flavours, while setup at SS keeps its margin
set failing [find_timing_paths -path_delay min -corner fast -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $hold_target]
puts "eco: [llength $failing] endpoints below $hold_target ps of hold at FF"
foreach path $failing {
    set pin [get_property $path endpoint]
    lappend swaps {*}[trade_endpoint $pin hold {L R}]
}
read_constraints

# Slice input budgets
# Every slice input in ECO_SLICE_INPUTS is held to its budget, counted as the flat check counts it.
if {[info exists ::env(ECO_SLICE_INPUTS)] && $::env(ECO_SLICE_INPUTS) ne ""} {
    set ::slice_budget_label eco
    source [file join [file dirname [info script]] slice_budgets.tcl]
    find_slice_inputs $::env(ECO_SLICE_INPUTS)
    slice_input_summary before

    # Delay each slice input short of its hold budget by slower flavours
    # The cells of its branch step first, then the clock buffer of the register that launches it. A step is kept only
    # if the input's hold use grows, every path through the stepped cell keeps its setup target and every slice input
    # at their ends its setup budget at SS. A clock step must also leave hold at the buffer's registers its target.
    set hold_floor $::env(ECO_SLICE_HOLD_MARGIN)
    set setup_ceiling [expr {$::env(ECO_SLICE_SETUP_BUDGET) - $::env(ECO_SLICE_SETUP_MARGIN)}]
    set short 0
    dict for {slice pins} $slice_inputs {
        foreach pin $pins {
            set used [slice_input_used $pin hold]
            if {$used eq "" || $used >= $hold_floor} {
                continue
            }

            # Collect the branch's cells from the pin back, and the launching register's clock buffer
            set path [lindex [find_timing_paths -to $pin -path_delay min -corner fast -group_path_count 1] 0]
            set steps {}
            foreach point [lreverse [get_property $path points]] {
                set output [get_property $point pin]
                if {[get_property $output direction] ne "output"} {
                    continue
                }
                set inst [$block findInst [get_full_name [get_cells -of_objects $output]]]
                if {$inst ne "NULL" && ![$inst isDoNotTouch] && ![[$inst getMaster] isSequential]} {
                    lappend steps [list data $inst $output]
                }
            }
            set register [$block findInst [get_full_name [get_cells -of_objects [get_property $path startpoint]]]]
            set clock_net "NULL"
            if {$register ne "NULL" && [[$register getMaster] isSequential] && [$register findITerm CLK] ne "NULL"} {
                set clock_net [[$register findITerm CLK] getNet]
            }
            if {$clock_net ne "NULL"} {
                set driver "NULL"
                set leaf 1
                foreach iterm [$clock_net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                    } elseif {![[[$iterm getInst] getMaster] isSequential]} {
                        set leaf 0
                    }
                }
                if {$leaf && $driver ne "NULL" && ![$driver isDoNotTouch] && ![[$driver getMaster] isSequential]} {
                    set registers [get_cells -of_objects [get_pins -of_objects [get_nets [$clock_net getName]] \
                        -filter "direction == input"]]
                    lappend steps [list clock $driver $registers]
                }
            }

            foreach step $steps {
                lassign $step kind inst objects
                foreach flavour {L R} {
                    if {$used >= $hold_floor} {
                        break
                    }
                    set twin [flavour_twin [$inst getMaster] $flavour]
                    if {$twin eq "NULL"} {
                        continue
                    }
                    set before [$inst getMaster]
                    $inst swapMaster $twin
                    set after [slice_input_used $pin hold]
                    set keep [expr {$after > $used}]
                    if {$keep && $kind eq "data"} {
                        set paths [find_timing_paths -through $objects -path_delay max -corner slow \
                            -group_path_count 10000 -endpoint_path_count 1]
                    } elseif {$keep} {
                        set paths [find_timing_paths -from $objects -path_delay max -corner slow \
                            -group_path_count 10000 -endpoint_path_count 1]
                        set data_pins [get_pins -of_objects $objects -filter "direction == input && name != CLK"]
                        set hold [tcl::mathfunc::min {*}[lmap data_pin $data_pins {endpoint_slack $data_pin hold fast}]]
                        set keep [expr {$hold >= $::hold_target}]
                    }
                    if {$keep} {
                        lassign [setup_ends $paths] setup_slack setup_used
                        set keep [expr {$setup_slack >= $::setup_target && $setup_used <= $setup_ceiling}]
                    }
                    if {$keep} {
                        lappend swaps "[$inst getName] [$before getName] [$twin getName]"
                        puts [format "eco: %s %s for %s, hold use %.1f to %.1f ps at FF" [$inst getName] [$twin getName] \
                            [get_full_name $pin] $used $after]
                        set used $after
                    } else {
                        $inst swapMaster $before
                    }
                }
            }
            if {$used < $hold_floor} {
                puts [format "eco: %s still uses %.1f ps of its hold budget at FF" [get_full_name $pin] $used]
                incr short
            }
        }
    }
    puts "eco: $short slice inputs below $hold_floor ps of hold use at FF after the flavour steps"
    slice_input_summary after
}

# Record the swaps and the slacks after them
set log [open $::env(ECO_SWAPS) w]
foreach swap $swaps {
    puts $log $swap
}
close $log
puts "eco: [llength $swaps] cells swapped to another flavour, listed in $::env(ECO_SWAPS)"
foreach {kind corner} {setup slow hold fast} {
    set delay [expr {$kind eq "setup" ? "max" : "min"}]
    set target [expr {$kind eq "setup" ? $setup_target : $hold_target}]
    set below [find_timing_paths -path_delay $delay -corner $corner -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max 0.0]
    set worst [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1 \
        -endpoint_path_count 1] 0]
    puts [format "eco: %s %s worst %.1f ps at %s, %d endpoints below 0 ps" $kind $corner \
        [get_property $worst slack] [get_full_name [get_property $worst endpoint]] [llength $below]]
}

# Write the patched database, DEF and netlist
# Flavour twins share their layout and the mesh lies above every signal, so the routing stands as it is.
write_db $::env(ECO_ODB)
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $::env(ECO_DEF)
set physical {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        lappend physical $name
    }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(ECO_VERILOG)
