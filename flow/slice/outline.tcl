# Slice outline

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set db [ord::get_db]

# Sum cells and macros, each flip-flop at the area of its scan twin
set cell_area 0.0
set macro_area 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regsub {^DFFHQN} [$master getName] SDFH twin_name]} {
        set master [$db findMaster $twin_name]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set macro_height [expr {max($macro_height, double([$master getHeight]) / $dbu)}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Fit two macro rows and their gap, and take the width from utilization
# Sizes step by 2.16 um, which holds whole rows, sites and M4 tracks.
set step 2.16
set margin $::env(SLICE_CORE_MARGIN)
set core_height [expr {2 * $macro_height + $::env(SLICE_MACRO_ROW_GAP)}]
set die_height [expr {$step * ceil(($core_height + 2 * $margin) / $step - 1e-6)}]
set core_height [expr {$die_height - 2 * $margin}]
set core_width [expr {($cell_area + $macro_area) / ($::env(SLICE_UTILIZATION) / 100.0) / $core_height}]
set die_width [expr {$step * ceil(($core_width + 2 * $margin) / $step - 1e-6)}]

# Hand the outline to the floorplan step
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts [format "Slice outline: cells %.1f um2 as scan flops, macros %.1f um2, die %s, core %s" \
    $cell_area $macro_area $::env(DIE_AREA) $::env(CORE_AREA)]
