source [file join [file dirname [info script]] .. flow config.tcl]
source $root/flow/common.tcl
set_thread_count $threads

set design $results_dir/5_1_grt.odb
if {[info exists ::env(GCELL_DESIGN)]} { set design [file normalize $::env(GCELL_DESIGN)] }
if {![file exists $design]} { fail "no design $design" }
file mkdir $results_dir/reports
set usage_file $results_dir/reports/gcell_usage.csv
set macro_file $results_dir/reports/macros.csv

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
set layers [lmap name {M2 M3 M4 M5 M6 M7} { [ord::get_db_tech] findLayer $name }]

# USAGE BY GCELL
# Percent of each layer's tracks in the gcell, and of all layers together.
# The router counts blockages and the tracks held back by the layer
# adjustments as used, so a gcell under a macro reads near 100% and an empty
# one about 20%.
set out [open $usage_file w]
puts $out [join [concat x1 y1 x2 y2 [lmap layer $layers { $layer getName }] total] ,]
for {set j 0} {$j < [llength $y_lines] - 1} {incr j} {
    set y1 [microns [lindex $y_lines $j]]
    set y2 [microns [lindex $y_lines $j+1]]
    for {set i 0} {$i < [llength $x_lines] - 1} {incr i} {
        set row [list [format %.3f [microns [lindex $x_lines $i]]] [format %.3f $y1] \
            [format %.3f [microns [lindex $x_lines $i+1]]] [format %.3f $y2]]
        set capacity_sum 0.0
        set usage_sum 0.0
        foreach layer $layers {
            set capacity [$grid getCapacity $layer $i $j]
            set usage [$grid getUsage $layer $i $j]
            lappend row [expr {$capacity > 0 ? [format %.1f [expr {100.0 * $usage / $capacity}]] : ""}]
            set capacity_sum [expr {$capacity_sum + $capacity}]
            set usage_sum [expr {$usage_sum + $usage}]
        }
        lappend row [expr {$capacity_sum > 0 ? [format %.1f [expr {100.0 * $usage_sum / $capacity_sum}]] : ""}]
        puts $out [join $row ,]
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

puts "gcells: [expr {[llength $x_lines] - 1}] x [expr {[llength $y_lines] - 1}] from [file tail $design]"
