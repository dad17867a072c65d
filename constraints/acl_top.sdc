# Dipolog-ACL top constraints

# Mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "acl_top.sdc: unknown mode '$mode', expected func or shift"
}

# Layout options
set scan_enable_free 0
if {[info exists ::env(SCAN_ENABLE_FREE)] && $::env(SCAN_ENABLE_FREE) ne ""} {
    set scan_enable_free $::env(SCAN_ENABLE_FREE)
}

# Clocks
if {$mode eq "shift"} {
    set core_period 5000
    set fabric_period 5000
} else {
    set core_period 709
    set fabric_period 2000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test pins
set test_level [expr {$mode eq "shift" ? 1 : 0}]
# The layout flow leaves scan_en free, so that repair buffers it and sees the shift paths.
if {$scan_enable_free} {
    # Time no path from scan_en in the layout flow. Sign-off holds it constant in both modes, so only its slew counts.
    set_false_path -from [get_ports scan_en]
} else {
    # Hold scan_en at 0 in functional operation and at 1 during scan shift.
    set_case_analysis $test_level [get_ports scan_en]
}
# Hold scan_mode with scan_en, because it is static for the whole test and 0 in functional operation.
set_case_analysis $test_level [get_ports scan_mode]

# Port groups
set key_ports [get_ports key_*]
set result_ports [get_ports res_*]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]

# Loads
if {$mode eq "shift"} {
    set_load 5.0 [all_inputs]
    set_load 5.0 [all_outputs]
} else {
    set_load 2.0 $key_ports
    set_load 10.0 $result_ports
    set_load 5.0 [get_ports ahb_*]
    set_load 5.0 [get_ports {clk rst_n hclk hresetn scan_*}]
}

# Drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The counter macros have a typical view only, so they carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
# A flat session of both levels names the top's reference register itself, because the slices' registers move the mean.
if {[info exists ::env(TOP_CORE_REFERENCE)] && $::env(TOP_CORE_REFERENCE) ne ""} {
    set core [list -clock clk -reference_pin [get_pins [string map {[ \\[ ] \\]} $::env(TOP_CORE_REFERENCE)]]]
} else {
    set core [at_mean_arrival clk]
}
set fabric [at_mean_arrival hclk]

# Give late and early budgets each their own corner's reference register
# Sign-off times one corner a session against that corner's mean register. A session with both corners loaded (the
# layout flow) would otherwise get one register that suits neither, and repair the key inputs against the wrong one.
set core_late $core
set core_early $core
if {![info exists ::env(TOP_CORE_REFERENCE)] && [info commands ::clock_arrival::sinks] ne ""} {
    set arrivals [::clock_arrival::sinks clk]
    if {[dict exists $arrivals slow] && [dict exists $arrivals fast]} {
        foreach {corner budget} {slow core_late fast core_early} {
            set pins [dict get $arrivals $corner]
            set mean [::clock_arrival::mean $pins]
            set ranked [lmap {pin time} $pins {list [expr {abs($time - $mean)}] [get_full_name $pin] $pin}]
            set $budget [list -clock clk -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]]
        }
    }
}
# Keep the reference registers for the layout flow's reports
set ::port_references [dict create late $core_late early $core_early]

if {$mode eq "shift"} {
    set key_in 1000
    set result_out 1000
    set ahb_in 1000
    set ahb_out 1000
    set other_in 1000
    set other_out 1000
} else {
    set key_in 285
    set result_out 320
    set ahb_in 1000
    set ahb_out 1000
    set other_in 285
    set other_out 320
}

# Parser interface
set_input_delay {*}$core_late -max $key_in $key_ports
set_input_delay {*}$core_early -min 0 $key_ports

# Admission stage interface
set_output_delay {*}$core_late -max $result_out $result_ports
set_output_delay {*}$core_early -min 0 $result_ports

# AHB-Lite port and its reset
set_input_delay {*}$fabric -max $ahb_in $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_input_delay {*}$fabric -max $ahb_in [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]
set_output_delay {*}$fabric -max $ahb_out $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan ports
set_input_delay {*}$core -max $other_in [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -max $other_in $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs

# Slice scan inputs in functional mode
# scan_en is held at 0 in functional mode, so the slices' scan flip-flops load D and never sample scan_in. The slice's
# timing view carries no case analysis and keeps its scan_in setup arcs, so drop setup into those pins here. Their hold
# stays timed, so that the layout flow still repairs the shift paths. Shift mode times every scan path at 5 ns.
# The testbench assertion slice_scan_en_low checks that scan_en is 0 at every core clock edge of functional operation,
# while the testbench drives random values into scan_in.
if {$mode eq "func" && [llength [get_lib_cells -quiet */acl_slice]]} {
    set slice_scan_inputs {}
    foreach slice [get_cells -filter "ref_name == acl_slice" *] {
        foreach pin [get_pins -of_objects $slice] {
            if {[string match {scan_in\[*\]} [get_property $pin lib_pin_name]]} {
                lappend slice_scan_inputs $pin
            }
        }
    }
    set_false_path -setup -to $slice_scan_inputs
} elseif {$mode eq "func" && [llength [get_cells -quiet -filter "ref_name == acl_slice" *]]} {
    # Drop them in a flat session of both levels too, where the slices are hierarchical instances
    set slice_scan_inputs {}
    foreach slice [get_cells -filter "ref_name == acl_slice" *] {
        foreach pin [get_pins -of_objects $slice] {
            if {[string match {*/scan_in\[*\]} [get_full_name $pin]]} {
                lappend slice_scan_inputs $pin
            }
        }
    }
    set_false_path -setup -through $slice_scan_inputs
}
set_input_delay {*}$fabric -max $other_in [get_ports {scan_in[9]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$core -max $other_out $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_output_delay {*}$fabric -max $other_out [get_ports {scan_out[9]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[9]}]

# Core reset
# rst_n is asynchronous to clk, so its input delay names no clock.
set_input_delay -max $other_in [get_ports rst_n]
set_input_delay -min 0 [get_ports rst_n]
# Bound rst_n to one core period. It reaches only the first stage of the reset synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# Drop hold on rst_n, because the synchronizer resolves whatever edge it samples.
set_false_path -hold -from [get_ports rst_n]

# Crossings between clk and hclk
# Bound clk to hclk paths to 709 ps. They end in synchronizer first stages or in registers loaded from data held stable while a synchronized handshake is open.
set_max_delay 709 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Bound hclk to clk paths to 709 ps, for the same reason in the other direction.
set_max_delay 709 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Drop hold from clk to hclk, because the clocks are asynchronous and the bound above covers the crossing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Drop hold from hclk to clk, for the same reason.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
