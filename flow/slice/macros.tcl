# Entry macro placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set channel $::env(SLICE_PIN_CHANNEL)
set pair_gap $::env(SLICE_PAIR_GAP)
set halo $::env(SLICE_MACRO_HALO)

# Find the twelve macros by way and part
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {![regexp {g_way\\?\[(\d)\\?\]\.g_part\\?\[(\d)\\?\]} $name -> way part]} {
        error "macros: $name is no entry macro"
    }
    dict set macros $way $part $inst
}
if {[llength [dict keys $macros]] != 4} {
    error "macros: expected four ways, found [dict keys $macros]"
}

# Place each part's pair of ways face to face across a pin channel
# Ways 0 and 1 take the bottom row and ways 2 and 3 the top row. Parts 0 to 2 run from the west edge eastwards.
# The top row is mirrored about the row gap, so that address, enable and clock pins of all twelve face the gap.
dict for {way parts} $macros {
    dict for {part inst} $parts {
        set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
        set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
        set x [expr {$core_left + $part * (2 * $width + $channel + $pair_gap)}]
        if {$way % 2} {
            set x [expr {$x + $width + $channel}]
        }
        set x [expr {0.216 * floor($x / 0.216 + 1e-6)}]
        if {$way < 2} {
            set y $core_bottom
            set orientation [expr {$way % 2 ? "R0" : "MY"}]
        } else {
            set y [expr {$core_top - $height}]
            set orientation [expr {$way % 2 ? "MX" : "R180"}]
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation

        # Mark the halo, which the tap step cuts out of the rows
        set margin [expr {round($halo * $dbu)}]
        odb::dbBox_create $inst $margin $margin $margin $margin
        $inst setPlacementStatus FIRM
    }
}
puts "Entry macros: 12 placed in two rows of three face-to-face pairs"
