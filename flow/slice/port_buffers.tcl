# Port buffers beside their pins

set block [ord::get_db_block]
set core [$block getCoreArea]

# Move each buffer that a port alone drives or loads to the core edge level with its pin
# The top then sees a buffer's pin and a short wire at every port, wherever the logic sits.
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
        continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    set master [$buffer getMaster]
    if {![string match BUF* [$master getName]] || [$buffer isFixed]} {
        continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [expr {[$core xMax] - [$master getWidth]}] [expr {max([$core yMin], [$pin yMin] - [$master getHeight] / 2)}]
    incr moved
}
puts "Port buffers: $moved moved beside their pins"
