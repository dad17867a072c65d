# Layout picture

foreach lef $::env(PICTURE_LEF_FILES) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the whole die without the supply nets
# The area is given because a session without a window has no view to fit.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width 1000 $::env(PICTURE_PNG)
