source [file join [file dirname [info script]] .. flow config.tcl]
source $root/flow/common.tcl
set_thread_count $threads

set design $results_dir/5_1_grt.odb
if {![file exists $design]} { fail "no design $design" }
set report_file $results_dir/reports/region_usage.rpt
file mkdir $results_dir/reports

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $design
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { fail "[file tail $design] holds no global route grid" }
set tech [ord::get_db_tech]
set horizontal [lmap name {M2 M4 M6} { $tech findLayer $name }]
set vertical [lmap name {M3 M5 M7} { $tech findLayer $name }]

# REGIONS
# Channels between facing table macros, the table rows that the memory bus
# crosses, the logic between the rows, the bus bands and the zones to the
# west and east, all from the placed macros.
proc box_of {inst} {
    set box [$inst getBBox]
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

set core [$block getCoreArea]
lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] \
    core_x1 core_y1 core_x2 core_y2
set regions {}
set row_boxes {}
foreach rail $table_rails {
    set row_x1 $core_x2
    set row_x2 $core_x1
    foreach pair $table_windows {
        lassign $pair west_window east_window
        lassign [box_of [macro_instance $table_macro $rail/$west_window]] west_x1 y1 west_x2 y2
        lassign [box_of [macro_instance $table_macro $rail/$east_window]] east_x1 - east_x2
        lappend regions "channel $rail $west_window" [list $west_x2 $y1 $east_x1 $y2]
        set row_x1 [expr {min($row_x1, $west_x1)}]
        set row_x2 [expr {max($row_x2, $east_x2)}]
    }
    lappend row_boxes [list $row_x1 $y1 $row_x2 $y2]
}
lassign [lindex $row_boxes 0] north_x1 north_y1 north_x2 north_y2
lassign [lindex $row_boxes 1] south_x1 south_y1 south_x2 south_y2
lappend regions "over the rows" [list $north_x1 $north_y1 $north_x2 $north_y2]
lappend regions "over the rows" [list $south_x1 $south_y1 $south_x2 $south_y2]
lappend regions "between the rows" [list $south_x1 $south_y2 $south_x2 $north_y1]
lappend regions "bus bands" [list $south_x1 $core_y1 $south_x2 $south_y1]
lappend regions "bus bands" [list $north_x1 $north_y2 $north_x2 $core_y2]
lappend regions "west zone" [list $core_x1 $core_y1 $south_x1 $core_y2]
lappend regions "east zone" [list $south_x2 $core_y1 $core_x2 $core_y2]

# USAGE
# Tracks used and available, summed over the gcells whose centres lie in a
# region. The router counts the tracks held back by the layer adjustments
# and by blockages as used.
set x_lines [concat [$grid getGridX] [[$block getDieArea] xMax]]
set y_lines [concat [$grid getGridY] [[$block getDieArea] yMax]]
set names {}
set used {}
set capacity {}
foreach {name box} $regions {
    if {$name ni $names} { lappend names $name }
    lassign $box x1 y1 x2 y2
    for {set i 0} {$i < [llength $x_lines] - 1} {incr i} {
        set x [microns [expr {([lindex $x_lines $i] + [lindex $x_lines $i+1]) / 2}]]
        if {$x < $x1 || $x > $x2} continue
        for {set j 0} {$j < [llength $y_lines] - 1} {incr j} {
            set y [microns [expr {([lindex $y_lines $j] + [lindex $y_lines $j+1]) / 2}]]
            if {$y < $y1 || $y > $y2} continue
            foreach direction {horizontal vertical} {
                foreach layer [set $direction] {
                    set usage [$grid getUsage $layer $i $j]
                    set tracks [$grid getCapacity $layer $i $j]
                    foreach key [list $name,$direction $name,[$layer getName]] {
                        if {![dict exists $used $key]} {
                            dict set used $key 0.0
                            dict set capacity $key 0.0
                        }
                        dict set used $key [expr {[dict get $used $key] + $usage}]
                        dict set capacity $key [expr {[dict get $capacity $key] + $tracks}]
                    }
                }
            }
        }
    }
}

set out [open $report_file w]
set header [format "%-26s %11s %11s   %s" region horizontal vertical "M2 M3 M4 M5 M6 M7"]
puts $out "Global route usage by region, [file tail $design], percent of tracks"
puts $out $header
foreach name $names {
    set line [format "%-26s" $name]
    foreach key {horizontal vertical} {
        set total [dict get $capacity $name,$key]
        append line [format " %10.1f%%" [expr {$total ? 100.0 * [dict get $used $name,$key] / $total : 0}]]
    }
    append line "  "
    foreach layer {M2 M3 M4 M5 M6 M7} {
        set total [dict get $capacity $name,$layer]
        append line [format " %3.0f" [expr {$total ? 100.0 * [dict get $used $name,$layer] / $total : 0}]]
    }
    puts $out $line
}
close $out
set handle [open $report_file]
puts [read $handle]
close $handle
