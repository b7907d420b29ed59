source [file join [file dirname [info script]] .. flow config.tcl]
source $root/flow/common.tcl
set_thread_count $threads

set design $results_dir/5_1_grt.odb
if {[info exists ::env(GCELL_DESIGN)]} { set design [file normalize $::env(GCELL_DESIGN)] }
if {![file exists $design]} { fail "no design $design" }
file mkdir $results_dir/reports
set usage_file $results_dir/reports/gcell_usage.csv
set macro_file $results_dir/reports/macros.csv
set region_file $results_dir/reports/region_usage.rpt

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $design
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { fail "[file tail $design] holds no global route grid" }

# GRID LINES
# Each gcell runs from its grid line to the next, and the last one to the die edge.
set die [$block getDieArea]
set x_lines [concat [$grid getGridX] [$die xMax]]
set y_lines [concat [$grid getGridY] [$die yMax]]
set layer_names {M2 M3 M4 M5 M6 M7}
set layers [lmap name $layer_names { [ord::get_db_tech] findLayer $name }]
set directions {M2 horizontal M3 vertical M4 horizontal M5 vertical M6 horizontal M7 vertical}

# REGIONS
# Channels between facing table macros, the table rows that the memory bus
# crosses, the logic between the rows, the bus bands and the zones to the
# west and east, all from the placed macros. Some names cover two boxes.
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

set names {}
foreach {name box} $regions {
    if {$name in $names} continue
    lappend names $name
    foreach key [concat horizontal vertical $layer_names] {
        set used($name,$key) 0.0
        set capacity($name,$key) 0.0
    }
}

# USAGE BY GCELL
# Percent of each layer's tracks in the gcell, and of all layers together.
# The router counts blockages and the tracks held back by the layer
# adjustments as used, so a gcell under a macro reads near 100% and an empty
# one about 20%. A region sums the tracks of the gcells whose centres lie in
# its boxes, edges included, and a gcell on the edge between two regions
# counts in both.
set out [open $usage_file w]
puts $out [join [concat x1 y1 x2 y2 $layer_names total] ,]
for {set j 0} {$j < [llength $y_lines] - 1} {incr j} {
    set y1 [microns [lindex $y_lines $j]]
    set y2 [microns [lindex $y_lines $j+1]]
    set y [microns [expr {([lindex $y_lines $j] + [lindex $y_lines $j+1]) / 2}]]
    for {set i 0} {$i < [llength $x_lines] - 1} {incr i} {
        set x [microns [expr {([lindex $x_lines $i] + [lindex $x_lines $i+1]) / 2}]]
        set row [list [format %.3f [microns [lindex $x_lines $i]]] [format %.3f $y1] \
            [format %.3f [microns [lindex $x_lines $i+1]]] [format %.3f $y2]]
        set tracks {}
        set capacity_sum 0.0
        set usage_sum 0.0
        foreach layer $layers {
            set layer_capacity [$grid getCapacity $layer $i $j]
            set layer_usage [$grid getUsage $layer $i $j]
            lappend tracks [$layer getName] $layer_usage $layer_capacity
            lappend row [expr {$layer_capacity > 0 ? [format %.1f [expr {100.0 * $layer_usage / $layer_capacity}]] : ""}]
            set capacity_sum [expr {$capacity_sum + $layer_capacity}]
            set usage_sum [expr {$usage_sum + $layer_usage}]
        }
        lappend row [expr {$capacity_sum > 0 ? [format %.1f [expr {100.0 * $usage_sum / $capacity_sum}]] : ""}]
        puts $out [join $row ,]

        foreach {name box} $regions {
            lassign $box box_x1 box_y1 box_x2 box_y2
            if {$x < $box_x1 || $x > $box_x2 || $y < $box_y1 || $y > $box_y2} continue
            foreach {layer_name layer_usage layer_capacity} $tracks {
                foreach key [list [dict get $directions $layer_name] $layer_name] {
                    set used($name,$key) [expr {$used($name,$key) + $layer_usage}]
                    set capacity($name,$key) [expr {$capacity($name,$key) + $layer_capacity}]
                }
            }
        }
    }
}
close $out

# MACRO OUTLINES
set out [open $macro_file w]
puts $out "name,x1,y1,x2,y2"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $out [format "%s,%.3f,%.3f,%.3f,%.3f" [plain_name [$inst getName]] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $out

# USAGE BY REGION
set report [list "Global route usage by region, [file tail $design], percent of tracks" \
    [format "%-26s %11s %11s   %s" region horizontal vertical $layer_names]]
foreach name $names {
    set line [format "%-26s" $name]
    foreach key {horizontal vertical} {
        set total $capacity($name,$key)
        append line [format " %10.1f%%" [expr {$total ? 100.0 * $used($name,$key) / $total : 0}]]
    }
    append line "  "
    foreach layer $layer_names {
        set total $capacity($name,$layer)
        append line [format " %3.0f" [expr {$total ? 100.0 * $used($name,$layer) / $total : 0}]]
    }
    lappend report $line
}
set out [open $region_file w]
puts $out [join $report \n]
close $out

puts "gcells: [expr {[llength $x_lines] - 1}] x [expr {[llength $y_lines] - 1}] from [file tail $design]"
puts [join $report \n]
