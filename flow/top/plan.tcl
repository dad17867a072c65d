# Top floorplan geometry

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Round up or down to a grid in microns
proc snap_up {value grid} {
    expr {$grid * ceil($value / $grid - 1e-6)}
}
proc snap_down {value grid} {
    expr {$grid * floor($value / $grid + 1e-6)}
}

# Find the slices by index and the counter macros in name order
set slices {}
set counters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[$master getName] eq "fakeregfile_128x64"} {
        lappend counters $inst
    } elseif {[regexp {^g_slice\\?\[(\d+)\\?\]\.u_slice$} [$inst getName] -> index]} {
        dict set slices $index $inst
    } else {
        error "plan: [$inst getName] is neither a slice nor a counter macro"
    }
}
set counters [lmap pair [lsort -dictionary -index 0 [lmap inst $counters {list [$inst getName] $inst}]] {lindex $pair 1}]
set slice_count [dict size $slices]
if {$slice_count ni {4 6 8}} {
    error "plan: found $slice_count slices, expected 4, 6 or 8"
}
if {[llength $counters] != 16} {
    error "plan: found [llength $counters] counter macros, expected 16"
}
set level_count [expr {$slice_count / 2}]
set slice_master [[dict get $slices 0] getMaster]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]

# Columns and levels
# Levels step on 0.192 um, which holds whole M4 and M6 tracks, so every slice pin lands on a top track.
set spine_left $slice_width
set east_x [snap_up [expr {$slice_width + $::env(TOP_SPINE_WIDTH)}] 0.216]
set spine_right $east_x
set spine_centre [expr {($spine_left + $spine_right) / 2}]
set level_y {}
for {set level 0} {$level < $level_count} {incr level} {
    lappend level_y [snap_up [expr {$::env(TOP_BOTTOM_STRIP) + $level * ($slice_height + $::env(TOP_CHANNEL))}] 0.192]
}

# Die of whole sites and rows
set die_width [snap_up [expr {$east_x + $slice_width}] 0.054]
set die_height [snap_up [expr {[lindex $level_y end] + $slice_height}] 0.27]

# AHB channel, below the middle level of the west column
set ahb_level [expr {$level_count / 2}]
set ahb_bottom [expr {[lindex $level_y [expr {$ahb_level - 1}]] + $slice_height}]
set ahb_top [lindex $level_y $ahb_level]

# Counter block beside the top level, centred on the spine
set counter_master [[lindex $counters 0] getMaster]
set counter_width [expr {double([$counter_master getWidth]) / $dbu}]
set counter_height [expr {double([$counter_master getHeight]) / $dbu}]
set pair_width [expr {2 * $counter_width + $::env(TOP_COUNTER_CHANNEL)}]
set block_width [expr {2 * $pair_width + $::env(TOP_COUNTER_PAIR_GAP)}]
set block_height [expr {4 * $counter_height}]
set block_x [snap_down [expr {$spine_centre - $block_width / 2}] 0.216]
set top_level_y [lindex $level_y end]
set block_y [snap_down [expr {$top_level_y + ($slice_height - $block_height) / 2}] 0.192]
