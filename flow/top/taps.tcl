# Well taps

# Cut the rows round the macros by their halo, and tap every row piece
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(TOP_MACRO_HALO) \
    -halo_width_y $::env(TOP_MACRO_HALO)

# Report the rows that were kept
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set rows [[ord::get_db_block] getRows]
set narrowest 1e9
foreach row $rows {
    set box [$row getBBox]
    set narrowest [expr {min($narrowest, double([$box xMax] - [$box xMin]) / $dbu)}]
}
puts [format "Taps: %d rows, the narrowest %.2f um" [llength $rows] $narrowest]
