source [file join [file dirname [info script]] .. flow config.tcl]
source $root/flow/common.tcl
source $root/flow/config_route.tcl
source $root/flow/route_common.tcl
set_thread_count $threads

foreach name {POWER_DB POWER_PARASITICS POWER_ACTIVITY POWER_LIMITS POWER_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {POWER_DB POWER_ACTIVITY POWER_LIMITS} {
    if {![file isfile $::env($name)]} { fail "$name: no file $::env($name)" }
}

# DESIGN AT SS
read_libraries
read_db $::env(POWER_DB)
set block [ord::get_db_block]
set has_tree 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} { set has_tree 1; break }
}
set ::clock_tree_built $has_tree
read_constraints func
if {$has_tree} { set_propagated_clock [all_clocks] }
set parasitics $::env(POWER_PARASITICS)
switch -- $parasitics {
    placement { set_layout_rc; estimate_parasitics -placement }
    global_routing {
        set_layout_rc
        set_routing_layers -signal $signal_layers -clock $clock_layers
        foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
        global_route
        estimate_parasitics -global_routing
    }
    default {
        if {![file isfile $parasitics]} { fail "POWER_PARASITICS: no file $parasitics" }
        read_spef $parasitics
    }
}

# STATED MACRO POWER
# The limits file gives a figure in mW per macro master (macro_mw.MASTER), which
# is added to the timer's own macro power.
set stated [dict create]
set limits [open $::env(POWER_LIMITS)]
foreach line [split [read $limits] \n] {
    if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.eE+-]+)} $line -> master value]} { dict set stated $master $value }
}
close $limits
foreach master [list $table_macro $buffer_macro] {
    if {![dict exists $stated $master]} { fail "the limits file states no power for $master" }
}

# ACTIVITY
# Only the driver pin of each net in the table is set, and the timer carries
# the activity to the loads.
lassign [read_workload_activity $::env(POWER_ACTIVITY)] annotated absent

# Activity origin per pin
set origins [dict create]
set pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} continue
        incr pins
        dict incr origins [lindex [get_property $pin activity] 2]
    }
}

# CLASSES
proc power_class {inst} {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} { return macros }
    if {[is_flop $inst]} { return registers }
    if {[is_clock_gate $inst] || [regexp {^(clkbuf|clkload|macro_clock_buffer)} $name]} { return "clock tree" }
    if {[regexp {^(rebuffer|split|load_slew|max_cap|max_length|wire)} $name]} { return "repair buffers" }
    if {[regexp {^hold} $name]} { return "hold buffers" }
    if {[regexp {^(input|output)[0-9]} $name]} { return "port buffers" }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || [string match PHY_* $name] || [string match TAP_* $name]} { return fill }
    return logic
}

set units [cells_by_unit]
set unit_of [dict create]
dict for {unit insts} $units {
    foreach inst $insts { dict set unit_of [$inst getId] $unit }
}

set scene [sta::cmd_scene]
set totals [dict create]
proc add {key values} {
    global totals
    if {![dict exists $totals $key]} { dict set totals $key {0 0.0 0.0 0.0} }
    lassign [dict get $totals $key] count internal switching leakage
    lassign $values i s l
    dict set totals $key [list [incr count] [expr {$internal + $i}] [expr {$switching + $s}] [expr {$leakage + $l}]]
}
set macro_stated 0.0
foreach inst [$block getInsts] {
    set class [power_class $inst]
    set cell [get_cells -quiet [$inst getName]]
    if {$cell eq ""} { fail "[$inst getName] is unknown to the timer" }
    lassign [sta::instance_power $cell $scene] internal switching leakage
    set values [list [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
    add "class $class" $values
    if {$class eq "macros"} {
        set extra [dict get $stated [[$inst getMaster] getName]]
        set macro_stated [expr {$macro_stated + $extra}]
        continue
    }
    if {$class eq "fill"} continue
    if {$class eq "logic"} {
        set unit "to ports"
        if {[dict exists $unit_of [$inst getId]]} { set unit [dict get $unit_of [$inst getId]] }
        add "unit $unit" $values
    }
    set master [[$inst getMaster] getName]
    set vt RVT
    if {[string match *_SL $master]} { set vt SLVT } elseif {[string match *_L $master]} { set vt LVT }
    add "vt $vt" $values
}

# REPORT
set report [open $::env(POWER_REPORT) w]
proc line {text} {
    puts $text
    puts $::report $text
}
proc row {label key} {
    global totals
    if {![dict exists $totals $key]} { set values {0 0.0 0.0 0.0} } else { set values [dict get $totals $key] }
    lassign $values count internal switching leakage
    line [format "%-26s %7d %9.3f %9.3f %9.3f %9.3f" $label $count $internal $switching $leakage \
        [expr {$internal + $switching + $leakage}]]
    expr {$internal + $switching + $leakage}
}
set header [format "%-26s %7s %9s %9s %9s %9s" class cells internal switching leakage "total mW"]
line "Power estimate on the workload at SS: [file tail $::env(POWER_DB)], parasitics $parasitics"
line "activity: $annotated nets annotated, $absent nets of the table not in the database"
set shares {}
dict for {origin count} $origins { lappend shares [format "%s %.1f%%" $origin [expr {100.0 * $count / $pins}]] }
line "cell pins ($pins) by the origin of their activity: [join $shares {, }]"
line ""
line $header
set total 0.0
foreach class {macros registers "clock tree" logic "repair buffers" "port buffers" "hold buffers" fill} {
    set value [row $class "class $class"]
    set total [expr {$total + $value}]
    if {$class eq "macros"} {
        line [format "%-26s %7s %9s %9s %9s %9.3f" "  stated macro power" "" "" "" "" $macro_stated]
        set total [expr {$total + $macro_stated}]
    }
}
line [format "%-26s %7s %9s %9s %9s %9.3f" total "" "" "" "" $total]
line ""
line "Logic by unit (the unit of the first register or macro that a cell drives)"
line $header
foreach key [lsort [dict keys $totals "unit *"]] { row [string range $key 5 end] $key }
line ""
line "Cells outside the macros and fill by threshold voltage"
line $header
foreach vt {RVT LVT SLVT} { row $vt "vt $vt" }
line ""
line [format "POWER ESTIMATE %.3f mW" $total]
close $report
