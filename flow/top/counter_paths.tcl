# Counter add and bypass paths

# Read the routed top at one corner with sign-off's extracted wires
foreach lib $::env(COUNTER_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(COUNTER_ODB)
read_spef $::env(COUNTER_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(COUNTER_SDC)
set_propagated_clock [all_clocks]

# Report the worst setup slack into each group's write-data and result registers
# The add cycle ends in these registers, from the memory read data through the memory and bypass select and the adder.
set corner $::env(COUNTER_CORNER)
set found 0
set worst_slack ""
set worst_path ""
for {set group 0} {$group < 4} {incr group} {
    foreach register {k_write_data o_write_data result_value} {
        set pins [get_pins -quiet "g_group\[$group\].u_counter.${register}\[*\]*/D"]
        if {[llength $pins] == 0} {
            error "counter paths: no register pins for g_group\[$group\].u_counter.$register"
        }
        set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
        if {$path eq ""} {
            error "counter paths: no timed path into g_group\[$group\].u_counter.$register"
        }
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts [format "counter path %s group %d %-12s setup slack %7.1f ps from %s to %s" $corner $group $register \
            $slack $start $end]
        incr found
        if {$worst_slack eq "" || $slack < $worst_slack} {
            set worst_slack $slack
            set worst_path $pins
        }
    }
}
puts [format "counter path %s worst setup slack %.1f ps over %d register groups" $corner $worst_slack $found]
report_checks -to $worst_path -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
