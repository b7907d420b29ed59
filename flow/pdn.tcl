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

# RAILS WITHOUT VIAS
# pdngen leaves the rail shared by a row cut at the buffer macro's halo and
# the full row beside it without its M1-M2 via array. Cells on it drew their
# current along 23 um of M1, which gave 21 mV (3.4%) of static drop at SS. Each
# such rail gets the array of the same extent that a neighbouring rail has.
set block [ord::get_db_block]
foreach net_name [list $power_net $ground_net] {
    set rails {}
    set vias {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M1"} { lappend vias [list $box $via] }
            } elseif {[[$box getTechLayer] getName] eq "M1" && [$box getWireShapeType] eq "FOLLOWPIN"} {
                lappend rails [list $box $swire]
            }
        }
    }
    foreach rail $rails {
        lassign $rail wire swire
        set fed 0
        set twin NULL
        foreach entry $vias {
            lassign $entry box via
            if {[$box xMin] < [$wire xMax] && [$box xMax] > [$wire xMin] && [$box yMin] < [$wire yMax] && [$box yMax] > [$wire yMin]} {
                set fed 1
                break
            }
            if {abs([$box xMin] - [$wire xMin]) <= 100 && abs([$box xMax] - [$wire xMax]) <= 100} { set twin $via }
        }
        if {$fed} continue
        set where [format "%.3f %.3f" [microns [$wire xMin]] [microns [$wire yMin]]]
        if {$twin eq "NULL"} { fail "$net_name rail at $where has no M1-M2 via and no twin array" }
        set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
        set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
        odb::dbSBox_create $swire $twin $x $y FOLLOWPIN
        puts "rail via: $net_name at $where gets [$twin getName]"
    }
}

check_supplies

write_db $results_dir/2_pdn.odb
