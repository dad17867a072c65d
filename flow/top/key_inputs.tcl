# Key input delay chains

# Swap every buffer between a key_* port and its capture flip-flop for its SLVT twin
# These paths must meet setup at SS and hold at FF against the same port window. An SLVT buffer is about 1.65 times
# slower at SS than at FF, against 1.9 for RVT, so the same hold delay at FF costs less of the SS window.
proc speed_key_inputs {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set swapped 0
    foreach bterm [$block getBTerms] {
        if {![string match key_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
            continue
        }
        set net [$bterm getNet]
        while {$net ne "NULL"} {
            set next "NULL"
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set name [[$inst getMaster] getName]
                if {![regexp {^((?:BUF|HB)[^_]*)_ASAP7_75t_(R|L|SL)$} $name -> base flavour]} {
                    continue
                }
                if {$flavour ne "SL"} {
                    set faster [$db findMaster ${base}_ASAP7_75t_SL]
                    if {$faster ne "NULL"} {
                        $inst swapMaster $faster
                        incr swapped
                    }
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        set next [$out getNet]
                    }
                }
            }
            set net $next
        }
    }
    puts "Key inputs: $swapped buffers now SLVT"
    return $swapped
}

# Allow only SLVT buffers and delay cells while repairing
proc slvt_buffers_only {} {
    set_dont_use [get_lib_cells {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L HB*_ASAP7_75t_R HB*_ASAP7_75t_L}]
    unset_dont_use [get_lib_cells HB*_ASAP7_75t_SL]
}

# Restore the buffer choice of the rest of the flow
proc all_buffers_again {} {
    unset_dont_use [get_lib_cells {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L HB*_ASAP7_75t_R HB*_ASAP7_75t_L}]
    set_dont_use [get_lib_cells HB*_ASAP7_75t_SL]
}
