# Top routing and finishing settings

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/route_layers.tcl

# Repair on extracted wires, then fill
# The rows are filled after the repair, so that its buffers find room. Fill without decaps keeps clear of the wires.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/hooks/top_route_repair.tcl
export TOP_ROUTE_HOLD_MARGIN = 15
export TOP_KEY_INPUT_SCRIPT = $(TOP_DIR)/key_inputs.tcl

# Slice input and output budgets, held in the second round of repair
# The slice views check hold against the clock at the slice pin, which asks less than the budget.
export TOP_SLICE_BUDGET_SCRIPT = $(TOP_DIR)/slice_budgets.tcl
export TOP_SLICE_INPUTS = in_valid in_key* in_wr_* rst_n scan_in*
export TOP_SLICE_OUTPUTS = out_cand* scan_out*
export TOP_SLICE_HOLD_FLOOR = 4
# The candidates' hold use at SS runs about 4 ps below that at FF, where the repair measures it, so ask 8 there.
export TOP_SLICE_OUTPUT_HOLD_FLOOR = 8
export TOP_FILL_CELLS = $(foreach flavour,R L SL,$(addsuffix _ASAP7_75t_$(flavour),FILLER FILLERxp5))
override export FILL_CELLS =

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/supply_rc.tcl
