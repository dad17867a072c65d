# Top pins

source [file join [file dirname [info script]] plan.tcl]
set margin $::env(TOP_PIN_MARGIN)

# List the ports that match each pattern, bits in index order
# A pattern without a star names one port exactly, brackets and all.
proc ports_matching {patterns} {
    set names [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]
    set found {}
    foreach pattern $patterns {
        set mode [expr {[string match {*\**} $pattern] ? "-glob" : "-exact"}]
        set matches [lsort -dictionary [lsearch -all -inline $mode $names $pattern]]
        if {![llength $matches]} {
            error "pins: no port matches $pattern"
        }
        lappend found {*}$matches
    }
    return $found
}

# Spread ports evenly along one edge between two coordinates, on two layers by turns
proc place_edge {ports edge low high layers} {
    set die [[ord::get_db_block] getDieArea]
    set die_width [ord::dbu_to_microns [$die xMax]]
    set die_height [ord::dbu_to_microns [$die yMax]]
    set step [expr {($high - $low) / [llength $ports]}]
    set index 0
    foreach port $ports {
        set along [expr {$low + ($index + 0.5) * $step}]
        switch $edge {
            bottom {set location [list $along 0.0]}
            top {set location [list $along $die_height]}
            west {set location [list 0.0 $along]}
            east {set location [list $die_width $along]}
        }
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# Share the slices' scan ports out by level
# Chain k begins and ends in slice k, so its input sits in the channel below the slice and its output in the
# channel above, on the slice's outer edge. The lowest level takes its inputs from the bottom edge and the highest
# gives its outputs to the top edge, both at the spine.
set last_level [expr {$level_count - 1}]
set bottom_scan {}
set top_scan {}
set channel_inputs {}
set channel_outputs {}
foreach side {west east} {
    for {set level 1} {$level < $level_count} {incr level} {
        dict set channel_inputs "$side $level" {}
        dict set channel_outputs "$side $level" {}
    }
}
dict for {index inst} $slices {
    set level [expr {$index / 2}]
    set side [expr {$index % 2 ? "east" : "west"}]
    if {$level == 0} {
        lappend bottom_scan "scan_in\[$index\]"
    } else {
        dict lappend channel_inputs "$side $level" "scan_in\[$index\]"
    }
    if {$level == $last_level} {
        lappend top_scan "scan_out\[$index\]"
    } else {
        dict lappend channel_outputs "$side [expr {$level + 1}]" "scan_out\[$index\]"
    }
}

# Key, reset and scan inputs on the bottom edge under the spine
# Chains without a slice, but for the fabric's, start and end here too.
set spine_scan_inputs {}
set spine_scan_outputs {}
for {set chain $slice_count} {$chain < 9} {incr chain} {
    lappend spine_scan_inputs "scan_in\[$chain\]"
    lappend spine_scan_outputs "scan_out\[$chain\]"
}
set bottom_ports [concat [lindex $bottom_scan 0] [ports_matching {key_valid key_meta* key_data* rst_n scan_en scan_mode}] \
    $spine_scan_inputs [lrange $bottom_scan 1 end]]
place_edge $bottom_ports bottom [expr {$spine_left + $margin}] [expr {$spine_right - $margin}] {M5 M7}

# Results and scan outputs on the top edge above the spine
set top_ports [concat [lindex $top_scan 0] [ports_matching {res_valid res_hit* res_error res_tag* res_action*}] \
    $spine_scan_outputs [lrange $top_scan 1 end]]
place_edge $top_ports top [expr {$spine_left + $margin}] [expr {$spine_right - $margin}] {M5 M7}

# Channel ports on both outer edges
# The west channel below the middle level also takes the AHB port with its clock and reset, and the fabric's chain.
set ahb_ports [ports_matching {ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_haddr* hclk hresetn ahb_hready \
    ahb_hwdata* ahb_hreadyout ahb_hresp ahb_hrdata* scan_in[9] scan_out[9]}]
set channel_count 0
foreach side {west east} {
    for {set level 1} {$level < $level_count} {incr level} {
        set ports [dict get $channel_outputs "$side $level"]
        if {$side eq "west" && $level == $ahb_level} {
            lappend ports {*}$ahb_ports
        }
        lappend ports {*}[dict get $channel_inputs "$side $level"]
        set low [expr {[lindex $level_y [expr {$level - 1}]] + $slice_height + $margin}]
        place_edge $ports $side $low [expr {[lindex $level_y $level] - $margin}] {M4 M6}
        incr channel_count [llength $ports]
    }
}

# Core clock at the bottom-left corner, in the strip under the west column
place_pin -pin_name clk -layer M6 -location [list 0.0 [expr {$::env(TOP_BOTTOM_STRIP) / 2}]] -force_to_die_boundary

# Check that every port has a place
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![llength [$bterm getBPins]]} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins: ports without a place: $unplaced"
}
puts [format "Top pins: %d on the bottom edge, %d on the top edge, %d in the channels (AHB at %.2f to %.2f um), clk at the corner" \
    [llength $bottom_ports] [llength $top_ports] $channel_count $ahb_bottom $ahb_top]
