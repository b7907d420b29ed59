source [file join [file dirname [info script]] config.tcl]
source $root/flow/common.tcl
source $root/flow/config_route.tcl
source $root/flow/route_common.tcl
set_thread_count $route_threads

read_corners
read_db $results_dir/5_1_grt.odb
read_built_constraints
set_layout_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $results_dir/reports

# FILL
# The rows are filled ahead of routing, so that the router sees the decaps'
# metal. Decaps placed after routing can break the spacing to wires that
# already pass over the gaps.
filler_placement $fill_masters
global_connect
check_legal_placement 5_2_route

# DETAILED ROUTE
route_in_detail 5_2_route
write_db $results_dir/5_2_route.odb
