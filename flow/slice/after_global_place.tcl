# After global placement

source $::env(SLICE_FLOW_DIR)/port_buffers.tcl
source $::env(SLICE_FLOW_DIR)/scan_stitch.tcl
