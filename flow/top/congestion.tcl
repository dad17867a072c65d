# Global route congestion dump

# Load the global route and the flow's layer settings
read_db $::env(CONGESTION_ODB)
source [file join [file dirname [info script]] route_layers.tcl]

# Refuse a database without global routes
# Incremental routing on such a database finds no overflow at all.
set routed 0
set nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    incr nets
    if {[llength [$net getGuides]] > 0} {
        incr routed
    }
}
puts "congestion: $routed of $nets signal nets have global routes"
if {$routed == 0} {
    error "congestion: $::env(CONGESTION_ODB) holds no global routes"
}

# Write the overflowing gcell edges of the loaded routes
# The router writes the report only where edges overflow, so an empty file is made first and stands for none.
# An incremental pass with no changed net keeps every route as loaded.
close [open $::env(CONGESTION_REPORT) w]
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(CONGESTION_REPORT)
puts "congestion: wrote $::env(CONGESTION_REPORT)"
