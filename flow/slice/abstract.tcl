# Slice timing and layout views

# Read the routed slice and its extracted wires at one corner
foreach lib $::env(ABSTRACT_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)
read_spef $::env(ABSTRACT_SPEF)

# Time the ports against the built tree, as in sign-off
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Leave the latency to the pin to the top, which times its own tree
set_clock_latency -source 0 [all_clocks]

# Write the views
set out $::env(ABSTRACT_DIR)
file mkdir $out
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(ABSTRACT_CORNER) $out/$::env(DESIGN_NAME)_$::env(ABSTRACT_CORNER).lib
write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
