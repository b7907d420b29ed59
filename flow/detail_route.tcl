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
tee -variable route_text [list detailed_route -output_drc $results_dir/reports/5_2_route_drc.rpt \
    -droute_end_iter $route_iterations -verbose 1]

# CHECKS
# A database with markers or open nets is kept apart for a look, and the
# stage fails.
set counts [regexp -all -inline -line {[Nn]umber of violations\s*=\s*([0-9]+)} $route_text]
if {![llength $counts]} { fail "the router printed no violation count" }
set violations [lindex $counts end]
puts "router violations: $violations"

set open_nets [unrouted_nets]
puts "signal nets without wires: [llength $open_nets]"
foreach net [lrange $open_nets 0 19] { puts "  unrouted: $net" }

set antennas [check_antennas -report_file $results_dir/reports/5_2_antenna.rpt]
puts "antenna violations: $antennas"

if {$violations || [llength $open_nets] || $antennas} {
    write_db $results_dir/5_2_route_failed.odb
    fail "$violations router violations, [llength $open_nets] open nets, $antennas antenna violations"
}

write_db $results_dir/5_2_route.odb
