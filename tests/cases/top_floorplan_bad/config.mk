# Hand-written bad top settings for scripts/check_top_floorplan.py
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
