source [file join [file dirname [info script]] config.tcl]
source $root/flow/common.tcl
set_thread_count $threads

read_libraries
read_db $results_dir/2_pdn.odb
read_constraints
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density

# The east zone's fence guides global placement only. Legalization keeps
# every cell outside a group out of a region, so left in place it pushed the
# tree's leaf buffers to the zone's edge, 85 um from their registers (run g008).
set block [ord::get_db_block]
set group [$block findGroup east_zone]
if {$group ne "NULL"} {
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy [$block findRegion east_zone]
}

write_db $results_dir/3_1_gpl.odb
