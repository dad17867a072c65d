# Port registers at the spine's ends

source [file join [file dirname [info script]] plan.tcl]

# Fence one module's cells into a strip across the spine
# The key pins lie under the spine and the result pins above it. Without the fence the placer pulls the key input
# registers 180 um up towards the level-0 broadcast, and the port paths then miss setup at SS and hold at FF together.
# The fence is inclusive, so other cells may still use the strip.
proc port_fence {name pattern low high} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round(($::spine_left + 1.0) * $dbu)}] [expr {round($low * $dbu)}] \
        [expr {round(($::spine_right - 1.0) * $dbu)}] [expr {round($high * $dbu)}]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    if {!$count} {
        error "port_registers: no instance matches $pattern"
    }
    puts [format "Port registers: %d cells of %s held between %.1f and %.1f um" $count $pattern $low $high]
}
set ::spine_left $spine_left
set ::spine_right $spine_right

# Fence the key input stage at the foot and the result stage at the head
set depth $::env(TOP_PORT_FENCE_DEPTH)
port_fence key_inputs u_input.* 0.0 $depth
port_fence result_outputs u_output.* [expr {$die_height - $depth}] $die_height
