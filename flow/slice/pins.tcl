# Slice pins

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set east [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set middle [expr {double([$die yMin]) / $dbu + $height / 2}]
set margin $::env(SLICE_CORE_MARGIN)

# List the bits of a port in index order
proc port_bits {name} {
    set bits {}
    set prefix "$name\["
    foreach bterm [[ord::get_db_block] getBTerms] {
        set port [$bterm getName]
        if {$port eq $name} {
            lappend bits [list 0 $port]
        } elseif {[string first $prefix $port] == 0 && [regexp {\[(\d+)\]$} $port -> index]} {
            lappend bits [list $index $port]
        }
    }
    if {![llength $bits]} {
        error "pins: no port $name"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Spread ports evenly between two heights, on M4 and M6 by turns
proc place_column {ports x low high} {
    set step [expr {($high - $low) / [llength $ports]}]
    set index 0
    foreach port $ports {
        set layer [lindex {M4 M6} [expr {$index % 2}]]
        set y [expr {$low + ($index + 0.5) * $step}]
        place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

# Inputs in the lower half, ordered from the edge up to the clock
set inputs {}
foreach name {in_key in_wr_ext in_wr_row in_wr_way in_wr_kind in_wr_en in_valid rst_n scan_en scan_in} {
    lappend inputs {*}[port_bits $name]
}
place_column $inputs $east $margin [expr {$middle - 1.0}]

# Clock at mid-height
place_pin -pin_name clk -layer M6 -location [list $east $middle] -force_to_die_boundary

# Outputs in the upper half
set outputs {}
foreach name {out_cand scan_out} {
    lappend outputs {*}[port_bits $name]
}
place_column $outputs $east [expr {$middle + 1.0}] [expr {$middle + $height / 2 - $margin}]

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
puts "Slice pins: [llength $inputs] inputs, [llength $outputs] outputs and clk on the east edge"
