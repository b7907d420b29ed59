source [file join [file dirname [info script]] config.tcl]
source $root/flow/common.tcl
source $root/flow/config_route.tcl
source $root/flow/route_common.tcl
set_thread_count $threads

read_corners
read_db $results_dir/4_cts.odb
read_built_constraints
set_layout_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $results_dir/reports

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
route_globally $results_dir/reports/5_1_congestion.rpt

# REPAIR ON THE ROUTES
# The routes are made again afterwards, in full, so that the overflow of the
# final ones is known.
estimate_parasitics -global_routing
if {$port_budgets_on_routes} {
    read_built_constraints
    estimate_parasitics -global_routing
}
report_clock_slacks 5_1_grt_before_repair

repair_design
repair_setup_on_routes
recover_power 5_1_grt
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
# Hold buffers after a recovery can take back the little setup slack left.
if {$power_recovery} { repair_setup_on_routes }
detailed_placement
check_legal_placement 5_1_grt
route_globally $results_dir/reports/5_1_congestion_repaired.rpt

# REPORTS
estimate_parasitics -global_routing
report_clock_slacks 5_1_grt
check_slvt_share

global_connect
check_supplies
write_db $results_dir/5_1_grt.odb
