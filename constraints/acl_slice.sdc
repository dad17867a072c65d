# Dipolog-ACL slice constraints

# Mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "acl_slice.sdc: unknown mode '$mode', expected func or shift"
}

# Layout and view options
set scan_enable_free 0
if {[info exists ::env(SCAN_ENABLE_FREE)] && $::env(SCAN_ENABLE_FREE) ne ""} {
    set scan_enable_free $::env(SCAN_ENABLE_FREE)
}
set port_drivers 1
if {[info exists ::env(SDC_PORT_DRIVERS)] && $::env(SDC_PORT_DRIVERS) ne ""} {
    set port_drivers $::env(SDC_PORT_DRIVERS)
}

# Clock
if {$mode eq "shift"} {
    set core_period 5000
} else {
    set core_period 709
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
# Expected insertion from the top's clock root to this pin, at SS with derates.
set_clock_latency -source 330 [get_clocks clk]

# Test pins
# Hold scan_en at 0 in functional operation and at 1 during scan shift.
# The layout flow leaves it free and untimed instead, so that repair also sees the shift paths into the scan inputs.
if {!$scan_enable_free} {
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# Port groups
set key_inputs [get_ports {in_valid in_key[*]}]
set write_inputs [get_ports {in_wr_en in_wr_kind[*] in_wr_row[*] in_wr_way[*] in_wr_ext[*]}]
set reset_input [get_ports rst_n]
set candidate_outputs [get_ports out_cand[*]]
set scan_inputs [get_ports scan_in[*]]
set scan_outputs [get_ports scan_out[*]]

# Loads
set_load 4.0 [all_outputs]

# Drivers
# Timing views are written without drivers, because write_timing_model adds the clock driver's delay to every arc.
if {$port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The entry macros have a typical view only, so they carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
if {$mode eq "shift"} {
    set spine_in 1000
    set spine_out 1000
} else {
    # Revised once from the first flat run of both levels: the broadcast wires of the middle levels use up to
    # 468 ps, and the capture side at most 240 ps.
    set spine_in 480
    set spine_out 300
}

# Broadcast register of the spine
set_input_delay {*}$core -max $spine_in $key_inputs
set_input_delay {*}$core -min 0 $key_inputs
set_input_delay {*}$core -max $spine_in $write_inputs
set_input_delay {*}$core -min 0 $write_inputs
set_input_delay {*}$core -max $spine_in $reset_input
set_input_delay {*}$core -min 0 $reset_input

# Capture register of the spine
set_output_delay {*}$core -max $spine_out $candidate_outputs
set_output_delay {*}$core -min 0 $candidate_outputs

# Scan enable and chains, joined through the top
if {!$scan_enable_free} {
    set_input_delay {*}$core -max $spine_in [get_ports scan_en]
    set_input_delay {*}$core -min 0 [get_ports scan_en]
}
set_input_delay {*}$core -max $spine_in $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max $spine_out $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
