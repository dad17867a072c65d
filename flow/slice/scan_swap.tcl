# Scan flip-flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each plain flip-flop by its scan twin under the same name
# The twins have more pins than the plain flops, so swapMaster refuses them and each flop is rebuilt.
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![regsub {^DFFHQN} $master_name SDFH twin_name]} {
        continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "scan_swap: no scan twin $twin_name for $name"
    }
    set scan_flop [odb::dbInst_create $block $twin "${name}_scan"]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}

# Report what is left without scan
set plain 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr plain
    }
}
puts "Scan swap: $swapped flip-flops now scan flip-flops, $plain plain flip-flops left"
if {$plain > 0} {
    error "scan_swap: $plain flip-flops have no scan twin"
}
