source [file join [file dirname [info script]] .. flow config.tcl]
source $root/flow/common.tcl
source $root/flow/config_route.tcl
source $root/flow/route_common.tcl
set_thread_count $threads

# LAYOUT AT ONE CORNER
# The routed DEF and its SPEF, by default the flow's own. A sign-off run's
# extraction can be named instead, so that the figures are sign-off's.
set corner SS
if {[info exists ::env(PATHS_CORNER)]} { set corner $::env(PATHS_CORNER) }
set def_file $results_dir/6_final.def
if {[info exists ::env(PATHS_DEF)]} { set def_file [file normalize $::env(PATHS_DEF)] }
set spef_file $results_dir/6_final.spef
if {[info exists ::env(PATHS_SPEF)]} { set spef_file [file normalize $::env(PATHS_SPEF)] }
read_routed_corner $corner $def_file $spef_file
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# PATH CLASSES
# Each class is named by its start and end points. The FIR's first stage
# runs from the alignment registers into the lanes' held sums.
proc table_macros {} { get_cells -quiet -filter "ref_name == $::table_macro" * }
proc buffer_macros {} { get_cells -quiet -filter "ref_name == $::buffer_macro" * }
set classes [list \
    "skew FIR from alignment" [list -from [get_cells -quiet u_align.*] -to [get_cells -quiet u_skew.g_lane*held*]] \
    "skew FIR internal"       [list -from [get_cells -quiet u_skew.*] -to [get_cells -quiet u_skew.*]] \
    "skew FIR out to matrix"   [list -from [get_cells -quiet u_skew.*] -to [get_cells -quiet u_iqcomp.*]] \
    "gain-phase matrix"        [list -from [get_cells -quiet u_iqcomp.*] -to [get_cells -quiet u_iqcomp.*]] \
    "window sums and carry"    [list -to [get_cells -quiet u_shape_*]] \
    "into the table macros"    [list -to [table_macros]] \
    "out of the table macros"  [list -from [table_macros]] \
    "into the buffer macro"    [list -to [buffer_macros]] \
    "out of the buffer macro"  [list -from [buffer_macros]] \
    "framer inputs"            [list -from [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser*}]] \
    "s_axis_tready"            [list -to [get_ports s_axis_tready]] \
    "DAC bus"                  [list -to [get_ports {dac_i* dac_q* dac_frame}]] \
    "memory bus in"            [list -from [get_ports mbus_in*]] \
    "memory bus out"           [list -to [get_ports mbus_out*]] \
]

# Setup by default, hold with PATHS_CHECK=hold
set check setup
if {[info exists ::env(PATHS_CHECK)]} { set check $::env(PATHS_CHECK) }
if {$check ni {setup hold}} { fail "PATHS_CHECK is setup or hold, not '$check'" }
set delay [dict get {setup max hold min} $check]
puts [format "%-24s %10s %10s  %s" class "$check ps" "failing" "worst path"]
foreach {class arguments} $classes {
    set ends [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set worst [find_timing_paths {*}$arguments -path_delay $delay]
    if {![llength $worst]} {
        puts [format "%-24s %10s" $class "no path"]
        continue
    }
    set path [lindex $worst 0]
    set slack [expr {[get_property $path slack] * 1.0}]
    puts [format "%-24s %10.1f %10d  %s to %s" $class $slack [llength $ends] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
