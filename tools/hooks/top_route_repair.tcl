# Repair after detailed routing

# Keep the key inputs' delay chains in SLVT, and repair with SLVT buffers alone
source $::env(TOP_KEY_INPUT_SCRIPT)
speed_key_inputs
slvt_buffers_only

# Repair setup and hold on extracted wires, routing each round
repair_routed_timing -hold_margin $::env(TOP_ROUTE_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]

# Read the constraints again on the extracted tree and repair once more
# The stage's SDC keeps the port budgets' reference registers from before the tree was balanced. On the routed tree
# they sit away from the mean arrival, and the final report read a scan input's hold 1 ps from its limit.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)

# Hold each slice input and output to its budget, which the slice views do not show, on freshly extracted wires
source $::env(TOP_SLICE_BUDGET_SCRIPT)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
hold_slice_input_budgets $::env(TOP_SLICE_INPUTS) $::env(TOP_SLICE_HOLD_FLOOR) $::env(TOP_ROUTE_HOLD_MARGIN)
hold_slice_output_budgets $::env(TOP_SLICE_OUTPUTS) $::env(TOP_SLICE_OUTPUT_HOLD_FLOOR) $::env(TOP_ROUTE_HOLD_MARGIN)
slice_input_summary before
slice_output_summary $::env(TOP_SLICE_OUTPUTS) before
repair_routed_timing -hold_margin $::env(TOP_ROUTE_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
slice_input_summary after
slice_output_summary $::env(TOP_SLICE_OUTPUTS) after
all_buffers_again

# Fill every gap in the rows, the taps kept
filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement
