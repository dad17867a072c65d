# Top layout pictures

foreach lef $::env(PICTURE_LEF_FILES) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the whole die with the density of the cells
gui::fit
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
set block [ord::get_db_block]
set die [$block getDieArea]
set die_area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area $die_area -resolution [expr {[ord::dbu_to_microns [$die dy]] / 1600}] $::env(PICTURE_PNG)
gui::set_display_controls "Heat Maps/Placement Density" visible false

# Draw the upper spine with the counter macros
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend boxes [$inst getBBox]
    }
}
if {[llength $boxes]} {
    set left [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set right [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set margin [expr {($right - $left) / 2}]
    set area [lmap value [list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]] {
        ord::dbu_to_microns $value
    }]
    save_image -area $area -resolution 0.08 [file rootname $::env(PICTURE_PNG)]_counters.png
}
