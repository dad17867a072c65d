# Top outline

source [file join [file dirname [info script]] plan.tcl]

# Hand the outline to the floorplan step
# The core fills the die, so that rows reach the channels, the bottom strip and the spine's ends.
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) $::env(DIE_AREA)
puts [format "Top outline: %d slices of %.2f x %.2f um, spine %.2f um, die %.2f x %.2f um" \
    $slice_count $slice_width $slice_height [expr {$spine_right - $spine_left}] $die_width $die_height]
