# Slice clock tree settings

# Tree
# SLVT buffers and few, large leaf clusters keep the insertion at SS within its budget.
export PRE_CTS_TCL = $(SLICE_DIR)/before_cts.tcl
export CTS_ARGS = -sink_clustering_size 30 -sink_clustering_max_diameter 40 \
    -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
export SLICE_MACRO_CLOCK_BUFFER = BUFx24_ASAP7_75t_SL

# Repair against the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_DIR)/after_cts.tcl
export SLICE_SDC_FILE = $(PROJECT_DIR)/constraints/acl_slice.sdc
export HOLD_SLACK_MARGIN = 20
