# Before the clock tree

# Take the entry macros off the clock net
# The tree builder would give them a tree of their own, apart from the registers. They are hung on the
# register tree once it stands.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend ::macro_clock_pins [$inst getName]
        $pin disconnect
    }
}
puts "Clock tree: [llength $::macro_clock_pins] macro clock pins taken off the clock net"

# Estimate clock wires as M5, where the tree is routed, not at the platform's mean
set_wire_rc -clock -layer M5
