# Repair after detailed routing

# Repair setup and hold on extracted wires, routing each round
repair_routed_timing -hold_margin $::env(TOP_ROUTE_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]

# Fill every gap in the rows, the taps kept
filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement
