source [file join [file dirname [info script]] .. flow config.tcl]
source $root/flow/common.tcl
source $root/flow/route_common.tcl
source $root/flow/spare_cells.tcl
set_thread_count $threads

foreach variable {CHECK_DESIGN SHARE_PATCH} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} { fail "$variable names no file" }
}
read_libraries
read_db [file normalize $::env(CHECK_DESIGN)]
source [file normalize $::env(SHARE_PATCH)]
set register_master [lindex $spare_masters 0]

# CONE AIMS
# The metal stage's own aims, on this layout's placement
set leaving [dict create]
foreach name [concat $eco_removed_registers $eco_swept] { dict set leaving $name 1 }
set aims [patch_aims $eco_connections $leaving]

# SHARES
# Each cone cell counts for the group whose aim lies nearest to its own. New
# registers count as the spare register master, as the metal stage maps them.
set groups {}
foreach {group aim masters} [spare_aims] {
    if {![string match grid* $group]} { lappend groups $group $aim }
}
set shares [dict create]
foreach cell $eco_cells {
    lassign $cell name master
    if {$name in $eco_new_registers} { set master $register_master }
    if {![dict exists $aims $name]} { fail "cone cell $name has no placed neighbour" }
    lassign [dict get $aims $name] x y
    set best ""
    foreach {group aim} $groups {
        lassign $aim group_x group_y
        set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
        if {$best eq "" || $distance < $nearest} {
            set best $group
            set nearest $distance
        }
    }
    dict incr shares "$best $master"
}

puts "cone: [llength $eco_cells] cells"
foreach {group aim} $groups {
    lassign $aim x y
    set line [format "share %-8s at %7.2f %7.2f um:" $group [microns $x] [microns $y]]
    foreach master $spare_masters {
        set count [expr {[dict exists $shares "$group $master"] ? [dict get $shares "$group $master"] : 0}]
        append line " [string map {_ASAP7_75t_R {}} $master] $count"
    }
    puts $line
}
dict for {key count} $shares {
    lassign $key group master
    if {$master ni $spare_masters} { fail "cone cell master $master is not a spare master" }
}
