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
set mode [setting CLOCK_MODE func]
if {$mode ni {func shift}} { fail "CLOCK_MODE must be func or shift" }
set design [file normalize [setting CLOCK_DEF $results_dir/6_final.def]]
set parasitics [file normalize [setting CLOCK_SPEF $results_dir/6_final.spef]]
set slew_limit [setting CLOCK_SLEW_LIMIT [dict get $clock_slew_limits $process]]
if {![string is double -strict $slew_limit] || $slew_limit <= 0} { fail "clock slew limit '$slew_limit' is not a positive number of ps" }
set port_share [setting CLOCK_PORT_SHARE $port_skew_share]
set port_floor [setting CLOCK_PORT_FLOOR $port_skew_floor]

# Shift mode takes its own SDC, which holds scan_en at 1 and so opens every
# clock gate, as sign-off reads it.
if {$mode eq "shift"} { set sdc_file $root/constraints/shift.sdc }
foreach file [list $design $parasitics $sdc_file] {
    if {![file exists $file]} { fail "no $file" }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [corner_libraries $process] { read_liberty $lib }
read_def $design
read_spef $parasitics
set ::clock_tree_built 1
read_constraints $mode
set held [dict get {func 0 shift 1} $mode]
if {[sta::pin_case_logic_value [sta::get_port_pin [get_ports $scan_enable]]] ne $held} {
    fail "$scan_enable is not held at $held in $mode mode"
}
puts "clocks at $process in $mode mode from [file tail $design], [file tail $parasitics] and [file tail $sdc_file]"

proc slew_of {object} {
    expr {max([get_property $object slew_max_rise], [get_property $object slew_max_fall])}
}

# SINKS
# Every register clock pin that a clock reaches. Macros and clock gates are
# no sinks of the tree, as at sign-off, and macros are listed apart.
# In shift mode the timer passes no rising edge through a clock gate. The
# PDK's Liberty gives the gate's falling arc a condition that SE at 1 makes
# true, and the timer then drops the rising arc, which has no condition. The
# registers and macros behind the gates are left out of the insertion figures
# in this mode. Their slews are unchanged and are checked with the tree.
set sinks [dict create]
set macros [dict create]
set gates [dict create]
set falling_only 0
foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        fail "[get_full_name $pin] is reached by [llength $clocks] clocks"
    }
    set clock [get_name [lindex $clocks 0]]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$late < $early} {
        set falls [expr {[get_property $pin arrival_max_fall] >= [get_property $pin arrival_min_fall]}]
        if {$mode ne "shift" || !$falls} { fail "[get_full_name $pin] gets no rising clock edge" }
        incr falling_only
        continue
    }
    set slew [slew_of $pin]
    set entry [list [expr {($early + $late) / 2}] $slew]
    if {$cell in [list $table_macro $buffer_macro]} {
        dict set macros $clock [get_full_name $pin] $entry
    } elseif {[string match ICG* $cell]} {
        dict set gates $clock [get_full_name $pin] $entry
    } else {
        dict set sinks $clock [get_full_name $pin] $entry
    }
}

# CLOCK TREE
# Every pin that the timer puts on a clock network, with its slew: the clock
# ports, the inputs and outputs of clock buffers and gates, and the register
# and macro clock pins.
set tree [dict create]
set on_tree [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {![sta::is_clock $source]} { fail "clock port [get_name $source] starts no clock network" }
        dict set tree [get_name $clock] [get_name $source] [slew_of $source]
        dict set on_tree [get_name $source] port
    }
}
foreach pin [get_pins *] {
    if {![sta::is_clock $pin]} continue
    set name [get_full_name $pin]
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} { fail "$name is on a clock network but carries no clock" }
    set slew [slew_of $pin]
    foreach clock $clocks { dict set tree [get_name $clock] $name $slew }

    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell in [list $table_macro $buffer_macro]} {
        dict set on_tree $name macro
    } elseif {[string match ICG* $cell]} {
        dict set on_tree $name gate
    } elseif {[get_property $pin is_register_clock]} {
        dict set on_tree $name register
    } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
        dict set on_tree $name buffer
    } else {
        dict set on_tree $name other
    }
}
if {![dict size $tree]} { fail "no clock network found" }

# Sinks off the tree
foreach group [list $sinks $gates $macros] {
    dict for {clock pins} $group {
        foreach pin [dict keys $pins] {
            if {![dict exists $on_tree $pin]} { fail "$pin is clocked but not on a clock network" }
        }
    }
}

set kinds [dict create port 0 buffer 0 gate 0 register 0 macro 0 other 0]
dict for {pin kind} $on_tree {
    dict incr kinds $kind
    if {$kind eq "other"} { puts "clock network pin outside the tree cells: $pin" }
}
puts "clock tree pins: [dict size $on_tree] ([join [lmap {kind count} $kinds { list $count $kind }] {, }])"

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
proc port_register_clocks {ports direction} {
    set names {}
    if {$direction eq "in"} {
        foreach pin [get_fanout -from $ports -endpoints_only -flat] {
            foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
                lappend names [get_full_name $clock_pin]
            }
        }
    } else {
        foreach pin [get_fanin -to $ports -startpoints_only -flat] {
            if {[get_property $pin is_register_clock]} { lappend names [get_full_name $pin] }
        }
    }
    lsort -unique $names
}
set port_registers [dict create]
foreach pin [concat [port_register_clocks $inputs in] [port_register_clocks [all_outputs] out]] {
    dict set port_registers $pin 1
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

puts [format "%-8s %-6s %6s %8s %8s %8s %7s %6s %9s %8s %7s" \
    clock corner sinks "min ps" "mean ps" "max ps" "skew" ports "port off" limit result]
foreach clock [dict keys $scan_chains] {
    if {![dict exists $sinks $clock]} { fail "$clock reaches no register" }
    set times [lmap {pin entry} [dict get $sinks $clock] { lindex $entry 0 }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $clock $mean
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

    set port_result [verdict [expr {$offset > $bar}]]
    puts [format "%-8s %-6s %6d %8.1f %8.1f %8.1f %7.1f %6d %9.1f %8.1f %7s" \
        $clock $process [llength $times] $least $mean $most [expr {$most - $least}] $ports $offset $bar $port_result]
    puts "    port register furthest from the mean: $worst_port"
    if {[dict exists $macros $clock]} {
        dict for {pin entry} [dict get $macros $clock] {
            puts [format "    macro %-40s %7.1f ps, %+6.1f ps from the mean, slew %5.1f ps" $pin [lindex $entry 0] \
                [expr {[lindex $entry 0] - $mean}] [lindex $entry 1]]
        }
    }
}

# PORT GROUPS
# Signed offsets from the mean for each interface's port registers. A
# register clocked before the mean loses its offset from an input budget,
# which the limit above, taken on either side, allows.
set port_groups {
    "framer inputs"  {in  {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser*}}
    "s_axis_tready"  {out s_axis_tready}
    "DAC bus"        {out {dac_i* dac_q* dac_frame}}
    "memory bus in"  {in  mbus_in*}
    "memory bus out" {out mbus_out*}
}
puts ""
puts [format "%-15s %9s %-8s %s" interface registers clock "offset from the mean, ps"]
dict for {group entry} $port_groups {
    lassign $entry direction patterns
    set offsets {}
    set group_clock ""
    foreach pin [port_register_clocks [get_ports $patterns] $direction] {
        foreach clock [dict keys $sinks] {
            if {![dict exists $sinks $clock $pin]} continue
            lappend offsets [expr {[lindex [dict get $sinks $clock $pin] 0] - [dict get $means $clock]}]
            set group_clock $clock
        }
    }
    if {![llength $offsets]} { fail "no port registers found for the $group" }
    puts [format "%-15s %9d %-8s %+6.1f to %+6.1f" $group [llength $offsets] $group_clock \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

if {$falling_only} {
    puts "$falling_only clock pins behind clock gates get only the falling edge in shift mode and are left out of the insertion figures"
}

# TREE SLEW
puts ""
puts [format "%-8s %-6s %-6s %6s %8s %7s %7s  %s" tree mode corner pins "slew ps" limit result "slowest pin"]
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $tree $name]} { fail "$name has no clock tree" }
    set ranked [lsort -real -decreasing -stride 2 -index 1 [dict get $tree $name]]
    lassign $ranked worst_pin worst_slew
    set result [verdict [expr {$worst_slew > $slew_limit}]]
    puts [format "%-8s %-6s %-6s %6d %8.1f %7.1f %7s  %s" \
        $name $mode $process [dict size [dict get $tree $name]] $worst_slew $slew_limit $result $worst_pin]

    set over 0
    foreach {pin slew} $ranked {
        if {$slew <= $slew_limit} break
        if {[incr over] <= 10} { puts [format "    over the limit: %-50s %6.1f ps" $pin $slew] }
    }
    if {$over > 10} { puts "    $over pins over the limit in all" }
}

if {$faults} {
    puts "CLOCK CHECK FAILED at $process in $mode mode: $faults figures over their limits"
    exit 1
}
puts "CLOCK CHECK PASSED at $process in $mode mode"
