# Read-back of a level's abstract

set level $::env(CHECK_LEVEL)
set cell_name [expr {[info exists ::env(CHECK_CELL)] ? $::env(CHECK_CELL) : $level}]
set view $::env(CHECK_VIEW)

# Judge the abstract and return its verdict
proc abstract_verdict {cell_name lef} {
    if {[catch {read_lef $lef} message]} {
        return [list FAIL "unreadable ($message)"]
    }
    set master [[ord::get_db] findMaster $cell_name]
    if {$master eq "NULL"} {
        return [list FAIL "no macro named $cell_name"]
    }

    # Sort the pins by use, with the layers of the supply pins
    set signals 0
    set supplies {}
    foreach mterm [$master getMTerms] {
        set use [$mterm getSigType]
        if {$use ni {POWER GROUND}} {
            incr signals
            continue
        }
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL"} {
                    lappend layers [$layer getName]
                }
            }
        }
        dict set supplies $use "[$mterm getName] on [join [lsort -unique $layers] {, }]"
    }
    set blocked {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            lappend blocked [$layer getName]
        }
    }
    set blocked [lsort -dictionary -unique $blocked]
    puts "handoff pins $::env(CHECK_VIEW) $signals"

    # Describe it, and name what is missing
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set text [format "%s %.3f x %.3f um, %d signal pins" [$master getType] $width $height $signals]
    set missing {}
    if {[$master getType] ne "BLOCK"} {
        lappend missing "class BLOCK"
    }
    if {!$signals} {
        lappend missing "signal pins"
    }
    foreach use {POWER GROUND} {
        if {[dict exists $supplies $use]} {
            append text ", [dict get $supplies $use]"
        } else {
            lappend missing "a [string tolower $use] pin"
        }
    }
    if {[llength $blocked]} {
        append text ", routing blockages on [join $blocked {, }]"
    } else {
        lappend missing "routing blockages"
    }
    if {[llength $missing]} {
        return [list FAIL "$text, but no [join $missing {, no }]"]
    }
    return [list ok $text]
}

# Read the technology, then the abstract alone
read_lef $::env(CHECK_TECH_LEF)
lassign [abstract_verdict $cell_name $::env(CHECK_LEF)] state text
puts "handoff $state $view $text"
