# Top clock tree settings

# Trunk and taps, placed by script
# The tree builder then builds only the trees below the taps and the fabric clock's own.
export PRE_CTS_TCL = $(PROJECT_DIR)/tools/hooks/top_clock_trunk.tcl
export TOP_TRUNK_SCRIPT = $(TOP_DIR)/clock_trunk.tcl
export TOP_TRUNK_CELL = CKINVDCx16_ASAP7_75t_SL
export TOP_TRUNK_SPACING = 125
export TOP_TRUNK_LAYERS = M6-M7
export TOP_TREE_ARGS = -max_skew 20 -sink_clustering_size 30 -sink_clustering_max_diameter 40 \
    -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
export TOP_MACRO_CLOCK_BUFFER = BUFx24_ASAP7_75t_SL
export TOP_COUNTER_GATE_CELL = ICGx4_ASAP7_75t_SL

# Delay between each level's spine tap and its tree, which holds the spine registers at the slices' register mean
export TOP_TAP_DELAY_CELL = BUFx12f_ASAP7_75t_SL
export TOP_TAP_DELAY_GUESS = 15
export TOP_TAP_DELAY_MAX = 5

# Repair against the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_DIR)/after_cts.tcl
export TOP_SDC_FILE = $(PROJECT_DIR)/constraints/acl_top.sdc
export HOLD_SLACK_MARGIN = 20
