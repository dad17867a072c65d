# Top power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 and straps on M5 and M6 where the top has rows
# Slices block M1 to M6, so these layers stay in the spine, the channels and the bottom strip.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Straps on M7 over everything, crossing the slices' M6 supply pins, and a mesh on M8 and M9
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 2.0

# Vias between the layers
# Cuts above M6 are spread to the rule deck's spacing, which the default via arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the slices' M6 supply pins to the M7 straps above them
set slice_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^g_slice\\?\[\d+\\?\]\.u_slice$} [$inst getName]]} {
        lappend slice_cells [[$inst getMaster] getName]
    }
}
set slice_cells [lsort -unique $slice_cells]
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_cells -halo $::env(TOP_MACRO_HALO)
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# Join the counter macros' M4 rails to the M5 straps that cross them
define_pdn_grid -name counters -voltage_domains CORE -macro -cells {fakeregfile_128x64} -halo $::env(TOP_MACRO_HALO)
add_pdn_connect -grid counters -layers {M4 M5}
