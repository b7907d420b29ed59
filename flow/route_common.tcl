# CORNERS
proc corner_libraries {process} {
    set files {}
    foreach vt {RVT LVT SLVT} {
        foreach group [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                           OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                           SEQ_${vt}_${process}_nldm_220123.lib] {
            lappend files $::platform_dir/lib/NLDM/asap7sc7p5t_$group
        }
    }
    # The macros have a typical view only, which serves every corner.
    foreach macro $::macro_masters { lappend files $::platform_dir/lib/NLDM/$macro.lib }
    return $files
}

proc read_corners {} {
    define_corners {*}[dict keys $::corners]
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
    dict for {corner process} $::corners {
        foreach lib [corner_libraries $process] { read_liberty -corner $corner $lib }
    }
}

# After the tree the SDC puts the port budgets on the mean clock arrival.
proc read_built_constraints {} {
    set ::clock_tree_built 1
    read_constraints
}

proc set_layout_rc {} {
    source $::rc_script
    set_wire_rc -clock -layer $::clock_wire_layer
}

# GLOBAL ROUTE
# The router accepts a route over the adjusted capacity where raw tracks are
# left, and ends without an error. The total of its last table is read
# instead, and any overflow stops the stage.
proc route_globally {report} {
    tee -variable text [list global_route -verbose -congestion_report_file $report]
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $text -> overflow]} {
        fail "global route printed no congestion table"
    }
    puts "global route overflow: $overflow"
    if {$overflow} { fail "global route left an overflow of $overflow" }
}

# DETAILED ROUTE
# The stage fails on any router marker, open net or antenna violation, and a
# failed database is kept apart for a look.
proc route_in_detail {stage} {
    set reports $::results_dir/reports
    tee -variable text [list detailed_route -output_drc $reports/${stage}_drc.rpt \
        -droute_end_iter $::route_iterations -verbose 1]
    set counts [regexp -all -inline -line {[Nn]umber of violations\s*=\s*([0-9]+)} $text]
    if {![llength $counts]} { fail "the router printed no violation count" }
    set violations [lindex $counts end]
    puts "router violations: $violations"

    set open_nets [unrouted_nets]
    puts "signal nets without wires: [llength $open_nets]"
    foreach net [lrange $open_nets 0 19] { puts "  unrouted: $net" }

    set antennas [check_antennas -report_file $reports/${stage}_antenna.rpt]
    puts "antenna violations: $antennas"

    if {$violations || [llength $open_nets] || $antennas} {
        write_db $::results_dir/${stage}_failed.odb
        fail "$violations router violations, [llength $open_nets] open nets, $antennas antenna violations"
    }
}

# TIMING BY CLOCK
# Worst and total slack of every clock at every corner, from one path an
# endpoint. The table goes to the log and to reports/STAGE_timing.rpt.
proc report_clock_slacks {stage} {
    file mkdir $::results_dir/reports
    set report [open $::results_dir/reports/${stage}_timing.rpt w]
    set header [format "%-8s %-6s %-6s %10s %12s %8s %9s" clock corner check "WNS (ps)" "TNS (ps)" failing endpoints]
    puts $header
    puts $report $header
    foreach clock [dict keys $::scan_chains] {
        foreach corner [dict keys $::corners] {
            foreach {check side} {setup max hold min} {
                tee -quiet -variable text [list report_checks -path_group $clock -corner $corner -path_delay $side \
                    -group_path_count 1000000 -format end]
                set slacks [lmap {whole slack} [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] { set slack }]
                if {![llength $slacks]} { fail "no $check paths reported for $clock at $corner" }
                set total 0.0
                set failing 0
                foreach slack $slacks {
                    if {$slack < 0} {
                        set total [expr {$total + $slack}]
                        incr failing
                    }
                }
                set line [format "%-8s %-6s %-6s %10.1f %12.1f %8d %9d" $clock $corner $check \
                    [tcl::mathfunc::min {*}$slacks] $total $failing [llength $slacks]]
                puts $line
                puts $report $line
            }
        }
    }
    close $report
}

# VT MIX
proc check_slvt_share {} {
    set placed 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        incr placed
        if {[string match *_SL $master]} { incr slvt }
    }
    set share [expr {double($slvt) / $placed}]
    puts [format "SLVT cells: %d of %d placed cells, %.1f%% (limit %.0f%%)" $slvt $placed [expr {100 * $share}] [expr {100 * $::slvt_limit}]]
    if {$share > $::slvt_limit} { fail "SLVT share over its limit" }
}

# Signal nets with two pins or more and no wire at all
proc unrouted_nets {} {
    set open {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { lappend open [$net getName] }
    }
    return $open
}

proc check_legal_placement {stage} {
    if {[catch {check_placement -verbose -report_file_name $::results_dir/reports/${stage}_placement.rpt} message]} {
        fail "placement is illegal after $stage: $message"
    }
}

# SETUP REPAIR ON THE ROUTES
# With the scope failing, only the cells of failing paths change. The option
# that asks the repair for that is the layout tool's own and comes from the
# hook file that the make include names (LAYOUT_HOOKS).
proc repair_setup_on_routes {} {
    switch -- $::global_route_repair_scope {
        all { repair_timing -setup -setup_margin $::setup_margin }
        failing {
            if {![info exists ::repair_failing_only_options]} {
                fail "the repair scope failing needs repair_failing_only_options from the layout hooks"
            }
            repair_timing -setup -setup_margin $::setup_margin {*}$::repair_failing_only_options
        }
        default { fail "unknown global_route_repair_scope $::global_route_repair_scope" }
    }
}

# WORKLOAD ACTIVITY
# The activity table of scripts/power_activity (net, transitions per ns, share
# at 1) sets the activity of each named net's driver pin; the timer carries it
# to the loads and through the cells that layout added. Returns the counts of
# nets annotated and of nets of the table that the database lacks.
proc read_workload_activity {file} {
    if {![file isfile $file]} { fail "no activity table $file" }
    set block [ord::get_db_block]
    set table [open $file]
    set annotated 0
    set absent 0
    foreach line [split [read $table] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign [split $line \t] name density duty
        set net [$block findNet $name]
        if {$net eq "NULL"} { incr absent; continue }
        set driver [driver_of $net]
        if {$driver ne ""} {
            set pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        } elseif {[llength [$net getBTerms]]} {
            set pin [get_ports -quiet [[lindex [$net getBTerms] 0] getName]]
        } else {
            continue
        }
        if {$pin eq ""} { fail "net $name: its driver is unknown to the timer" }
        # The table counts per ns; the commands take the library's unit, ps.
        set_power_activity -pins $pin -density [expr {$density / 1000.0}] -duty $duty
        incr annotated
    }
    close $table
    if {!$annotated} { fail "no net of $file is in the database" }
    puts "workload activity: $annotated nets from [file tail $file]"
    list $annotated $absent
}

# POWER RECOVERY
# Slack beyond the repair's aim goes back to power, priced on the workload's
# activity at SS. The layout passes the table as LAYOUT_ACTIVITY.
proc recover_power {stage} {
    if {!$::power_recovery} return
    if {![info exists ::env(LAYOUT_ACTIVITY)] || $::env(LAYOUT_ACTIVITY) eq ""} {
        fail "power recovery needs the workload's activity table (LAYOUT_ACTIVITY)"
    }
    if {![info exists ::workload_activity_read]} {
        read_workload_activity $::env(LAYOUT_ACTIVITY)
        set ::workload_activity_read 1
    }
    tee -variable before {report_power -corner slow -digits 4}
    repair_timing -recover_power 100
    tee -variable after {report_power -corner slow -digits 4}
    foreach text [list $before $after] label {before after} {
        if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total]} { fail "report_power printed no total" }
        set watts($label) $total
    }
    puts [format "%s power recovery: %.3f -> %.3f mW at SS, cells alone" $stage \
        [expr {$watts(before) * 1e3}] [expr {$watts(after) * 1e3}]]
}

# ONE CORNER FROM THE ROUTED VIEWS
# The final DEF and SPEF with one corner's Liberty, as sign-off times them,
# for scripts that read a finished layout.
proc read_routed_corner {corner def_file spef_file} {
    foreach lib [corner_libraries $corner] { read_liberty $lib }
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
    read_def $def_file
    read_spef $spef_file
}

# ECO EDITS
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { fail "no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { fail "no net $name" }
    return $net
}

# Nets whose pins change lose their wires before the incremental route, so
# every move is noted in touched_nets.
proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched_nets [$net getName] 1 }
}

proc move_pin {iterm net} {
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    touch $net
}

proc move_port {bterm net} {
    touch [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    touch $net
}

proc release_touched_nets {report} {
    foreach name [dict keys $::touched_nets] {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "nets to reroute: [dict size $::touched_nets]"
    set file [open $report w]
    puts $file [join [lsort [dict keys $::touched_nets]] \n]
    close $file
}

# Aim of a new cell: the mean over its nets of the middle of each net's span
# of points, or nothing where no net has a point
proc mean_span_middle {spans} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach points $spans {
        if {![llength $points]} continue
        set xs [lmap point $points { lindex $point 0 }]
        set ys [lmap point $points { lindex $point 1 }]
        set sum_x [expr {$sum_x + ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
        set sum_y [expr {$sum_y + ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
        incr count
    }
    if {!$count} { return "" }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# PATCH AIMS
# Each cell of a patch aims at the mean of the centres of the nets that it
# joins, over the placed pins that stay and, in a few rounds, over the other
# patch cells' aims. Pins of cells that leave and pins on spare tie nets do
# not count.
proc placed_span {net_name leaving} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} { return {} }
    set points {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $leaving [$inst getName]] || [spare_tie_net [$iterm getNet]]} continue
        lappend points [centre $inst]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}

proc patch_aims {connections leaving} {
    set cell_nets [dict create]
    set net_cells [dict create]
    foreach connection $connections {
        lassign $connection cell pin net
        dict lappend cell_nets $cell $net
        dict lappend net_cells $net $cell
    }
    set aims [dict create]
    for {set round 0} {$round < 8} {incr round} {
        dict for {cell nets} $cell_nets {
            set spans {}
            foreach net [lsort -unique $nets] {
                set points [placed_span $net $leaving]
                foreach other [dict get $net_cells $net] {
                    if {$other ne $cell && [dict exists $aims $other]} { lappend points [dict get $aims $other] }
                }
                lappend spans $points
            }
            set aim [mean_span_middle $spans]
            if {$aim ne ""} { dict set aims $cell $aim }
        }
    }
    return $aims
}
