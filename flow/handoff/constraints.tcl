# Constraints of a routed level, with the port references resolved

set level $::env(HANDOFF_LEVEL)
set mode $::env(SIGNOFF_MODE)
if {$mode ni {func shift}} {
    error "constraints: unknown mode '$mode', expected func or shift"
}
set out $::env(HANDOFF_DIR)
file mkdir $out

# Read both corners, as the layout flow does
# The constraints choose their reference registers from the clock arrival at every corner loaded, so a session of
# one corner would write references that suit that corner alone.
define_corners slow fast
foreach lib $::env(HANDOFF_SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(HANDOFF_FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}

# Read the routed level and its extracted wires
foreach lef $::env(HANDOFF_LEF_FILES) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# Read the constraints of this mode against the built tree, as in sign-off
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Write them out and name the reference registers
set file $out/${level}_$mode.sdc
write_sdc $file
set text [open $file]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $text]]]
close $text
puts "handoff: wrote $file with [llength $references] reference pins"
foreach reference $references {
    puts "handoff:   $reference"
}
