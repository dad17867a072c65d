# Synthesis with gatesyn

set top $::env(DESIGN_NAME)
set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(NUM_CORES)

# Read the slow corner, macros last so that the cells set the units
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIB_FILES)
read_lef {*}$::env(SYNTH_LEF_FILES)

# Keep every register of the text under its name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design and its constraints
read_rtl -top $top {*}$::env(VERILOG_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Port budgets count from the registers' mean clock arrival, not from the clock's source.
# A zero network latency makes the estimate time the ports that way.
set_clock_latency 0 [all_clocks]

# Build
synthesize -effort $::env(SYNTH_EFFORT)

# Report
report_results
report_results > $out/$top.results.txt
report_cell_usage -flat > $out/$top.cells.txt
report_estimate -path_count 4 > $out/$top.estimate.txt
report_checks -path_count 20 > $out/$top.paths.txt

# Write
write_netlist $out/$top.v
