source [file join [file dirname [info script]] .. flow config.tcl]
source $root/flow/common.tcl
source $root/flow/config_route.tcl
source $root/flow/route_common.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set process [setting CLOCK_CORNER ""]
if {$process ni {SS TT FF}} { fail "CLOCK_CORNER must be SS, TT or FF" }
set design [file normalize [setting CLOCK_DEF $results_dir/6_final.def]]
set parasitics [file normalize [setting CLOCK_SPEF $results_dir/6_final.spef]]
set slew_limit [setting CLOCK_SLEW_LIMIT $clock_slew_limit]
set port_share [setting CLOCK_PORT_SHARE $port_skew_share]
set port_floor [setting CLOCK_PORT_FLOOR $port_skew_floor]
foreach file [list $design $parasitics] {
    if {![file exists $file]} { fail "no $file" }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [corner_libraries $process] { read_liberty $lib }
read_def $design
read_spef $parasitics
set ::clock_tree_built 1
read_constraints func
puts "clocks at $process from [file tail $design] and [file tail $parasitics]"

# SINKS
# Every register clock pin that a clock reaches. Macros and clock gates are
# no sinks of the tree, as at sign-off, and macros are listed apart.
set sinks [dict create]
set macros [dict create]
set gates [dict create]
foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        fail "[get_full_name $pin] is reached by [llength $clocks] clocks"
    }
    set clock [get_name [lindex $clocks 0]]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set entry [list [expr {($early + $late) / 2}] $slew]
    if {$cell in [list $table_macro $buffer_macro]} {
        dict set macros $clock [get_full_name $pin] $entry
    } elseif {[string match ICG* $cell]} {
        dict set gates $clock [get_full_name $pin] $entry
    } else {
        dict set sinks $clock [get_full_name $pin] $entry
    }
}

# PORT REGISTERS
# Registers that capture an input port or launch an output port. The reset
# input and the scan enable are held apart by the constraints, and clock
# ports start no data.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_name $source] }
}
set inputs [lmap port [all_inputs] {
    set name [get_name $port]
    if {$name in $clock_ports || $name in $async_inputs || $name eq $scan_enable} continue
    set port
}]
set port_registers [dict create]
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
        dict set port_registers [get_full_name $clock_pin] 1
    }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} { dict set port_registers [get_full_name $pin] 1 }
}
if {![dict size $port_registers]} { fail "no port registers found" }

# REPORT
set faults 0
proc verdict {over} {
    if {$over} {
        incr ::faults
        return FAIL
    }
    return pass
}

puts [format "%-8s %-6s %6s %8s %8s %8s %7s %6s %9s %8s %7s %8s %7s %7s" \
    clock corner sinks "min ps" "mean ps" "max ps" "skew" ports "port off" limit result "slew ps" limit result]
foreach clock [dict keys $scan_chains] {
    if {![dict exists $sinks $clock]} { fail "$clock reaches no register" }
    set times [lmap {pin entry} [dict get $sinks $clock] { lindex $entry 0 }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    set period [get_property [get_clocks $clock] period]
    set bar [expr {max($port_share * $period, $port_floor)}]

    set offset 0.0
    set ports 0
    set worst_port ""
    dict for {pin entry} [dict get $sinks $clock] {
        if {![dict exists $port_registers $pin]} continue
        incr ports
        set off [expr {abs([lindex $entry 0] - $mean)}]
        if {$off >= $offset} {
            set offset $off
            set worst_port $pin
        }
    }
    if {!$ports} { fail "$clock has no port registers" }

    set slews [dict get $sinks $clock]
    if {[dict exists $gates $clock]} { set slews [dict merge $slews [dict get $gates $clock]] }
    set slew 0.0
    set worst_slew ""
    dict for {pin entry} $slews {
        if {[lindex $entry 1] >= $slew} {
            set slew [lindex $entry 1]
            set worst_slew $pin
        }
    }
    set port_result [verdict [expr {$offset > $bar}]]
    if {$process eq $typical_process} {
        set slew_result [verdict [expr {$slew > $slew_limit}]]
        set shown_limit [format %.1f $slew_limit]
    } else {
        set slew_result "-"
        set shown_limit "-"
    }
    puts [format "%-8s %-6s %6d %8.1f %8.1f %8.1f %7.1f %6d %9.1f %8.1f %7s %8.1f %7s %7s" \
        $clock $process [llength $times] $least $mean $most [expr {$most - $least}] $ports $offset $bar $port_result \
        $slew $shown_limit $slew_result]
    puts "    port register furthest from the mean: $worst_port"
    puts "    slowest clock edge at: $worst_slew"
    if {[dict exists $macros $clock]} {
        dict for {pin entry} [dict get $macros $clock] {
            puts [format "    macro %-40s %7.1f ps, %+6.1f ps from the mean, slew %5.1f ps" $pin [lindex $entry 0] \
                [expr {[lindex $entry 0] - $mean}] [lindex $entry 1]]
        }
    }
}

if {$faults} {
    puts "CLOCK CHECK FAILED at $process: $faults figures over their limits"
    exit 1
}
puts "CLOCK CHECK PASSED at $process"
