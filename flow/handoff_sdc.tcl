source [file join [file dirname [info script]] config.tcl]
source $root/flow/common.tcl
source $root/flow/config_route.tcl
source $root/flow/route_common.tcl
set_thread_count $threads

# ONE CORNER
# The SDC procedures pick the reference pins against every corner loaded, and
# the pick differs between corners, so each corner is read alone. The pins
# also follow the parasitics, which are read ahead of the SDC. The layout
# comes from the DEF, because the open timer can't read the router's
# database.
set corner $::env(HANDOFF_CORNER)
read_routed_corner $corner $results_dir/6_final.def $results_dir/6_final.spef

# MODE CONSTRAINTS
# Read in the mode itself, so that case analysis holds scan_en as in sign-off.
set mode $::env(HANDOFF_MODE)
set sdc_file [file normalize $::env(HANDOFF_SDC)]
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]

# WRITTEN SDC
set output_dir [file normalize $::env(HANDOFF_SDC_DIR)]
file mkdir $output_dir
write_sdc -no_timestamp $output_dir/${top}_${mode}_$corner.sdc
