source [file join [file dirname [info script]] config.tcl]
source $root/flow/common.tcl
source $root/flow/config_route.tcl
source $root/flow/route_common.tcl
set_thread_count $threads

read_corners
read_db $results_dir/5_2_route.odb
set_layout_rc
file mkdir $results_dir/reports

# CHECKS
global_connect
check_supplies
check_legal_placement 6_final
set open_nets [unrouted_nets]
if {[llength $open_nets]} { fail "[llength $open_nets] signal nets without wires, first [lindex $open_nets 0]" }
set antennas [check_antennas -report_file $results_dir/reports/6_antenna.rpt]
if {$antennas} { fail "$antennas antenna violations" }

# Every site of every row is taken, fill included.
set row_area 0.0
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + double([$box dx]) * [$box dy]}]
}
set unfilled [expr {($row_area - $cell_area) / [[ord::get_db_block] getDbUnitsPerMicron] ** 2}]
puts [format "row area left unfilled: %.3f um2" $unfilled]
if {abs($unfilled) > 0.01} { fail "rows are not filled exactly" }

# VIEWS
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db $results_dir/6_final.odb
write_def $results_dir/6_final.def
write_verilog -remove_cells [concat [list $tap_master] $fill_masters] $results_dir/6_final.v

extract_parasitics -ext_model_file $rcx_rules
write_spef $results_dir/6_final.spef
read_spef $results_dir/6_final.spef

# The port budgets count from the register nearest the mean clock arrival at
# the time the constraints are read. Read before the wires, that pick read
# the framer inputs' hold at FF 7 to 8 ps above sign-off on the base, so the
# constraints follow the parasitics, which are read again for the SDC's loads.
read_built_constraints
read_spef $results_dir/6_final.spef

# REPORTS
foreach corner [dict keys $corners] {
    report_clock_latency -corner $corner
}
report_clock_slacks 6_final
check_slvt_share
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
    > $results_dir/reports/6_final_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -fields {slew capacitance fanout} \
    > $results_dir/reports/6_final_hold.rpt
