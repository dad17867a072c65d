# Hand-written bad slice settings for scripts/check_slice_floorplan.py
export SLICE_UTILIZATION = 70
export SLICE_MACRO_HALO = 0.5
export SLICE_SCAN_CHAINS = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
