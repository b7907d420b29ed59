source [file join [file dirname [info script]] config.tcl]
source $root/flow/common.tcl
set_thread_count $threads

read_libraries
read_db $results_dir/1_floorplan.odb

# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power $power_net -ground $ground_net

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 for the cells, M7 to join M6 to M8,
# and M8 and M9 carry the block's supply pins. Cut pitches on V6 to V8 keep
# the via arrays to the deck's cut spacing, which pdngen's defaults break.
proc strap {layer settings} {
    add_pdn_stripe -grid core -layer $layer -width [dict get $settings width] -spacing [dict get $settings spacing] \
        -pitch [dict get $settings pitch] -offset [dict get $settings offset]
}

define_pdn_grid -name core -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
strap M5 $m5_strap
strap M6 $m6_strap
strap M7 $m7_strap
strap M8 $m8_strap
strap M9 $m9_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# MACRO GRIDS
# Macro supply pins on M4
define_pdn_grid -name macros -macro -default -halo [list $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

check_supplies

write_db $results_dir/2_pdn.odb
