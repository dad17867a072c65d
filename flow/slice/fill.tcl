# Row fill

# Fill every gap in the rows, the taps kept
filler_placement $::env(SLICE_FILL_CELLS)
check_placement
