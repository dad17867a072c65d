# Repair after detailed routing

# Keep the key inputs' delay chains in SLVT, and repair with SLVT buffers alone
source $::env(TOP_KEY_INPUT_SCRIPT)
speed_key_inputs
slvt_buffers_only

# Repair setup and hold on extracted wires, routing each round
repair_routed_timing -hold_margin $::env(TOP_ROUTE_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
all_buffers_again

# Fill every gap in the rows, the taps kept
filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement
