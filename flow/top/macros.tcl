# Slice and counter macro placement

source [file join [file dirname [info script]] plan.tcl]

# Place slice k at level k/2, even k in the west column, odd k mirrored in the east column
# Mirroring about the spine turns each slice's pin edge towards it.
dict for {index inst} $slices {
    set level [expr {$index / 2}]
    if {$index % 2} {
        set x $east_x
        set orientation MY
    } else {
        set x 0.0
        set orientation R0
    }
    place_macro -macro_name [$inst getName] -location [list $x [lindex $level_y $level]] -orientation $orientation
}

# Place the counter macros as one row per group of two face-to-face pairs
# The mirrored macro of each pair has its pins on its east edge, across the pin channel from its partner.
set index 0
foreach inst $counters {
    set group [expr {$index / 4}]
    set pair [expr {($index % 4) / 2}]
    set x [expr {$block_x + $pair * ($pair_width + $::env(TOP_COUNTER_PAIR_GAP))}]
    if {$index % 2} {
        set x [expr {$x + $counter_width + $::env(TOP_COUNTER_CHANNEL)}]
        set orientation R0
    } else {
        set orientation MY
    }
    set y [expr {$block_y + $group * $counter_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    incr index
}

# Hold the macros in place and give each a halo
set margin [expr {round($::env(TOP_MACRO_HALO) * $dbu)}]
foreach inst [concat [dict values $slices] $counters] {
    odb::dbBox_create $inst $margin $margin $margin $margin
    $inst setPlacementStatus FIRM
}

# Block placement over each slice and its halo
set die [$block getDieArea]
dict for {index inst} $slices {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {max([$box xMin] - $margin, [$die xMin])}] [expr {max([$box yMin] - $margin, [$die yMin])}] \
        [expr {min([$box xMax] + $margin, [$die xMax])}] [expr {min([$box yMax] + $margin, [$die yMax])}]
}
puts [format "Macros: %d slices in two columns, counters at (%.2f, %.2f) in %.2f x %.2f um" \
    $slice_count $block_x $block_y $block_width $block_height]
