# Faster scan flip-flops on failing paths

# Swap the RVT scan flip-flops at both ends of every setup path below the limit (ps) for their LVT twins
# The scan flops are barred from repair, which otherwise never resizes them. The LVT twin has the same footprint
# and pins, and takes about 30 ps of clock-to-output and setup off an SS path.
proc speed_failing_flops {slack_limit} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set faster [$db findMaster SDFHx1_ASAP7_75t_L]
    set swapped {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_limit] {
        foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
            if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} {
                continue
            }
            set inst [$block findInst [get_full_name $cell]]
            if {$inst eq "NULL" || [[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_R" || [$inst getName] in $swapped} {
                continue
            }
            $inst swapMaster $faster
            lappend swapped [$inst getName]
        }
    }
    puts "Flop flavour: [llength $swapped] scan flip-flops on paths below $slack_limit ps now LVT"
    return [llength $swapped]
}
