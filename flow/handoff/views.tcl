# Timing and layout views of a routed level

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
if {$corner ni {slow fast}} {
    error "views: unknown corner '$corner', expected slow or fast"
}
set out $::env(HANDOFF_DIR)
file mkdir $out

# Read this corner's libraries alone
# With both corners loaded, the fast view would get the slow clock-to-output.
foreach lib [set ::env(HANDOFF_[string toupper $corner]_LIB_FILES)] {
    read_liberty $lib
}

# Read the routed level and its extracted wires
foreach lef $::env(HANDOFF_LEF_FILES) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# Drop the port drivers from a copy of the constraints
# write_timing_model adds the driving cell's delay to every arc, and the top's constraints have no switch for it.
set source [open $::env(HANDOFF_SDC)]
set lines [split [read $source] \n]
close $source
set sdc $::env(HANDOFF_WORK_DIR)/${level}_${corner}_model.sdc
set copy [open $sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $copy

# Time the ports against the built tree, as in sign-off
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Leave the latency to the clock pin to the level above
set_clock_latency -source 0 [all_clocks]

# Write the views
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
puts "handoff: wrote $out/${level}_$corner.lib"
if {$::env(HANDOFF_WRITE_LEF)} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
    puts "handoff: wrote $out/$level.lef"
}
