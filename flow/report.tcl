source [file join [file dirname [info script]] config.tcl]
source $root/flow/common.tcl
set_thread_count $threads

read_libraries
read_db $results_dir/3_3_place.odb
read_constraints func
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set reports $results_dir/reports
file mkdir $reports
set summary [open $reports/place_summary.rpt w]

proc note {line} {
    puts $line
    puts $::summary $line
}

# TIMING BY CLOCK
# SS with ideal clocks
note "Setup at SS, ideal clocks, function mode"
note [format "%-8s %10s %12s %10s %10s" clock "WNS (ps)" "TNS (ps)" failing endpoints]
foreach clock [dict keys $scan_chains] {
    tee -quiet -variable text [list report_checks -path_group $clock -path_delay max -group_path_count 1000000 -format end]
    set slacks [lmap {whole slack} [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] { set slack }]
    if {![llength $slacks]} { fail "no paths reported for $clock" }
    set worst [tcl::mathfunc::min {*}$slacks]
    set total 0.0
    set failing 0
    foreach slack $slacks {
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    note [format "%-8s %10.1f %12.1f %10d %10d" $clock $worst $total $failing [llength $slacks]]
}

# WORST PATHS
tee -quiet -variable text {report_checks -path_delay max -group_path_count 20 -format json}
set starts [regexp -all -inline -line {^  "startpoint": "(.*)",$} $text]
set ends [regexp -all -inline -line {^  "endpoint": "(.*)",$} $text]
set groups [regexp -all -inline -line {^  "path_group": "(.*)",$} $text]
set slacks [regexp -all -inline -line {^  "slack": (\S+)$} $text]
if {![llength $slacks] || [llength $slacks] != [llength $starts] || [llength $slacks] != [llength $ends]} {
    fail "cannot read the path report"
}
set paths {}
foreach {- start} $starts {- end} $ends {- group} $groups {- slack} $slacks {
    lappend paths [list [expr {$slack * 1e12}] $group $start $end]
}
note ""
note "Worst $report_paths paths"
note [format "%9s  %-10s  %s" "slack ps" group "start -> end"]
foreach path [lrange [lsort -real -index 0 $paths] 0 $report_paths-1] {
    lassign $path slack group start end
    note [format "%9.1f  %-10s  %s -> %s" $slack $group $start $end]
}
report_checks -path_delay max -group_path_count 5 -fields {capacitance slew fanout} > $reports/place_paths.rpt

# CONGESTION
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
tee -variable route_text [list global_route -verbose -allow_congestion -congestion_report_file $reports/place_congestion.rpt]
note ""
note "Global route"
foreach line [split $route_text \n] {
    if {[regexp {^\s*(M[0-9]|Total)\s+\S+\s+\S+\s+\S+%?\s+\S+\s*/} $line] || [regexp {^Layer\s+Resource} $line]} {
        note $line
    }
}
if {![regexp -line {^\s*Total\s.*$} $route_text total_line]} { fail "global route printed no totals" }

# VT MIX
set placed 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr placed
    if {[string match *_SL $master]} { incr slvt }
}
note ""
note [format "SLVT cells: %d of %d placed cells, %.1f%% (limit %.0f%%)" $slvt $placed [expr {100.0 * $slvt / $placed}] [expr {100 * $slvt_limit}]]

close $summary
