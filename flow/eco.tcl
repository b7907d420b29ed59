source [file join [file dirname [info script]] config.tcl]
source $root/flow/common.tcl
source $root/flow/config_route.tcl
source $root/flow/route_common.tcl
set_thread_count $route_threads

set base_db [file normalize $::env(ECO_BASE)]
set patch_file [file normalize $::env(ECO_PATCH)]

read_corners
read_db $base_db
read_built_constraints
set_layout_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $results_dir/reports
set block [ord::get_db_block]
set db [ord::get_db]

source $patch_file
puts "patch: [llength $eco_cells] cells, [llength $eco_connections] connections,\
    [llength $eco_removed_registers] registers removed, [llength $eco_swept] cells swept"

set touched_nets {}
global_route -start_incremental

# REMOVED REGISTERS
# The scan chain is bridged: whatever the register's output still feeds once
# the swept cells are gone is moved to the net at its scan input.
set removed [concat $eco_removed_registers $eco_swept]
set removed_names [dict create]
foreach name $removed { dict set removed_names $name 1 }
set bridges {}
foreach name $eco_removed_registers {
    set inst [find_inst $name]
    set scan_net [[$inst findITerm SI] getNet]
    set output_net [[$inst findITerm QN] getNet]
    set followers {}
    foreach iterm [$output_net getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst || [dict exists $removed_names [$load getName]]} continue
        lappend followers $iterm
    }
    lappend bridges [list $scan_net $output_net $followers [$output_net getBTerms]]
}

foreach name $removed {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    odb::dbInst_destroy $inst
}

foreach bridge $bridges {
    lassign $bridge scan_net output_net followers ports
    foreach iterm $followers { move_pin $iterm $scan_net }
    foreach port $ports { move_port $port $scan_net }
}

# NEW CELLS AND CONNECTIONS
foreach name $eco_new_nets {
    if {[$block findNet $name] ne "NULL"} { fail "net $name exists already" }
    odb::dbNet_create $block $name
}
set new_insts {}
foreach cell $eco_cells {
    lassign $cell name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { fail "no master $master_name" }
    if {[$block findInst $name] ne "NULL"} { fail "instance $name exists already" }
    lappend new_insts [odb::dbInst_create $block $master $name]
}
foreach connection $eco_connections {
    lassign $connection inst_name pin net_name
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { fail "no pin $inst_name/$pin" }
    move_pin $iterm [find_net $net_name]
}

# Nets that lost every pin
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched_nets $name
        odb::dbNet_destroy $net
    }
}
puts "removed [llength $removed] cells, added [llength $new_insts] cells"

# PLACEMENT
# Each new cell aims at the mean of the centres of the nets that it joins,
# taken over placed cells and, in a few rounds, over the other new cells' aims.
set new_names [dict create]
foreach inst $new_insts { dict set new_names [$inst getName] 1 }
set targets [dict create]
for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_insts {
        set spans {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
            set points {}
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[dict exists $new_names [$other_inst getName]]} {
                    if {[dict exists $targets [$other_inst getName]]} { lappend points [dict get $targets [$other_inst getName]] }
                } else {
                    lappend points [centre $other_inst]
                }
            }
            lappend spans $points
        }
        set aim [mean_span_middle $spans]
        if {$aim ne ""} { dict set targets [$inst getName] $aim }
    }
}

# Rows by their lower edge, with the cells on each sorted by x
set exclusive {}
foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} continue
    foreach box [$region getBoundaries] {
        lappend exclusive [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list $row [$box xMin] [$box xMax] [$box yMax]]
}
set row_height_dbu [dbu $row_height]
set first_row [tcl::mathfunc::min {*}[dict keys $rows]]

# Cells of each row, sorted by x
set row_cells [dict create]
foreach y [dict keys $rows] { dict set row_cells $y {} }
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set fill [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
    for {set y [expr {$first_row + max(0, ([$box yMin] - $first_row) / $row_height_dbu) * $row_height_dbu}]} \
            {$y < [$box yMax]} {incr y $row_height_dbu} {
        dict lappend row_cells $y [list [$box xMin] [$box xMax] $fill $inst]
    }
}
dict for {y cells} $row_cells { dict set row_cells $y [lsort -integer -index 0 $cells] }

proc region_at {x1 y1 x2 y2} {
    foreach region $::exclusive {
        lassign $region name rx1 ry1 rx2 ry2
        if {$x1 < $rx2 && $x2 > $rx1 && $y1 < $ry2 && $y2 > $ry1} { return $name }
    }
    return ""
}

# A new cell takes the place of fill cells. Spans of fill in each row near the
# aim are tried, nearest first, outside the exclusive regions unless the aim
# lies in that region.
set site_dbu [dbu $site_width]
set fill_removed 0
proc place_on_fill {inst aim_x aim_y} {
    set width [[$inst getMaster] getWidth]
    set aim_region [region_at $aim_x $aim_y [expr {$aim_x + 1}] [expr {$aim_y + 1}]]
    set best {}
    foreach y [dict keys $::rows] {
        if {abs($y - $aim_y) > [dbu 15]} continue
        set cells [dict get $::row_cells $y]
        set y2 [lindex [dict get $::rows $y] 3]
        set span_start ""
        set span_end ""
        foreach cell [concat $cells [list {inf inf 0 NULL}]] {
            lassign $cell x1 x2 fill cell_inst
            if {$fill && $span_start ne "" && $x1 == $span_end} {
                set span_end $x2
                continue
            }
            if {$span_start ne "" && $span_end - $span_start >= $width} {
                set x [expr {max($span_start, min($span_end - $width, $aim_x - $width / 2))}]
                set x [expr {$span_start + (($x - $span_start) / $::site_dbu) * $::site_dbu}]
                set region [region_at $x $y [expr {$x + $width}] $y2]
                if {$region eq "" || $region eq $aim_region} {
                    set cost [expr {abs($x + $width / 2 - $aim_x) + abs($y - $aim_y)}]
                    if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $x $y $region] }
                }
            }
            if {$fill} {
                set span_start $x1
                set span_end $x2
            } else {
                set span_start ""
            }
        }
    }
    if {![llength $best]} { fail "no room for [$inst getName] near [microns $aim_x] [microns $aim_y]" }
    lassign $best cost x y region
    set y2 [lindex [dict get $::rows $y] 3]
    set kept {}
    foreach cell [dict get $::row_cells $y] {
        lassign $cell x1 x2 fill cell_inst
        if {$x1 < $x + $width && $x2 > $x} {
            if {!$fill} { fail "placement of [$inst getName] overlaps [$cell_inst getName]" }
            odb::dbInst_destroy $cell_inst
            incr ::fill_removed
        } else {
            lappend kept $cell
        }
    }
    lappend kept [list $x [expr {$x + $width}] 0 $inst]
    $inst setOrient [[lindex [dict get $::rows $y] 0] getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$region ne ""} { [[ord::get_db_block] findGroup $region] addInst $inst }
    dict set ::row_cells $y [lsort -integer -index 0 $kept]
    return [list [microns $x] [microns $y] $region [expr {[microns $cost]}]]
}

foreach inst $new_insts {
    set name [$inst getName]
    if {![dict exists $targets $name]} { fail "no placed neighbour for $name" }
    lassign [dict get $targets $name] aim_x aim_y
    set place [place_on_fill $inst [expr {int($aim_x)}] [expr {int($aim_y)}]]
    puts [format "placed %-40s %-24s at %8.3f %8.3f %s, %.2f um from its aim" $name [[$inst getMaster] getName] \
        {*}[lrange $place 0 1] [lindex $place 2] [lindex $place 3]]
}
puts "fill cells removed: $fill_removed"

# CLOCK AND SCAN
# New registers join the leaf net of the nearest register on the free-running
# mod_clk tree and the scan enable net of that register. Each is then put into
# that register's chain, right after it.
proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set peers [lmap name $eco_clock_peers { find_inst $name }]
foreach name $eco_new_registers {
    set inst [find_inst $name]
    set nearest ""
    foreach peer $peers {
        set gap [distance $inst $peer]
        if {$nearest eq "" || $gap < $nearest_gap} {
            set nearest $peer
            set nearest_gap $gap
        }
    }
    move_pin [$inst findITerm CLK] [[$nearest findITerm CLK] getNet]
    move_pin [$inst findITerm SE] [[$nearest findITerm SE] getNet]

    set chain_net [[$nearest findITerm QN] getNet]
    set followers [scan_followers $chain_net]
    set ports [scan_outputs $chain_net]
    if {![llength $followers] && ![llength $ports]} { fail "no chain found past [$nearest getName]" }
    set own_net [[$inst findITerm QN] getNet]
    foreach iterm $followers { move_pin $iterm $own_net }
    foreach port $ports { move_port $port $own_net }
    move_pin [$inst findITerm SI] $chain_net
    puts [format "register %s: clock %s, chain after %s (%.1f um)" $name [[[$inst findITerm CLK] getNet] getName] \
        [$nearest getName] [microns $nearest_gap]]
}

# ROUTING
global_connect
release_touched_nets $results_dir/reports/eco_nets.txt

global_route -end_incremental -congestion_report_file $results_dir/reports/eco_congestion.rpt
filler_placement $fill_masters
global_connect
check_legal_placement eco

estimate_parasitics -global_routing
report_clock_slacks eco

route_in_detail eco
write_db $results_dir/5_2_route.odb
