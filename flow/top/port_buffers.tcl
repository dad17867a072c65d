# Port buffers

# Put a buffer between every switching input port and its logic, and keep repair off the port nets
# Repair otherwise moves loads of a port net onto the port itself (hresetn met an AND gate so in one run).
# Clock ports feed their trees, and scan_mode is held constant in every mode, so both are left alone.
proc guard_input_ports {buffer_cell} {
    set block [ord::get_db_block]
    set added 0
    set guarded 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getIoType] ne "INPUT" || $name in {clk hclk scan_mode}} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL" || ![llength [$net getITerms]]} {
            continue
        }
        set bare 0
        foreach iterm [$net getITerms] {
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set bare 1
            }
        }
        if {$bare} {
            set label [regsub -all {[^A-Za-z0-9_]} $name _]
            unset_dont_touch [$net getName]
            insert_buffer -buffer_cell $buffer_cell -net [$net getName] -buffer_name port_buffer_$label \
                -net_name port_net_$label
            incr added
        }
        set_dont_touch [$net getName]
        incr guarded
    }
    puts "Port buffers: $added added, $guarded input nets kept from repair"
}
