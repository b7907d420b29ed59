source [file join [file dirname [info script]] config.tcl]
source $root/flow/common.tcl
source $root/flow/config_route.tcl
source $root/flow/route_common.tcl
set_thread_count $threads

read_corners
read_db $results_dir/3_3_place.odb
read_constraints
set_layout_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# SRAM CLOCK PINS
# Left on the clock, the macros would get a short branch of their own, whose
# arrival the tree builder does not tie to the flops'. Their clock pins are
# taken off before the tree and hung on it afterwards at a chosen arrival.
set macro_clocks {}
set clocked_macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr clocked_macros
    foreach pin [macro_clock_iterms $inst] {
        dict set macro_clocks $pin [$pin getNet]
        $pin disconnect
    }
}
puts "[dict size $macro_clocks] clock pins taken off $clocked_macros macros"

# TABLE CLOCK GATES
# Each table macro clock pin has a gate of its own, which placement leaves near
# its enable logic, up to 30 um away. The gate is moved to the clock pin
# and held there while the tree is built, since the tree builder otherwise
# pushes it aside for its own buffers. An ICGx1 gives 300 ps of slew into the
# 25 fF clock pin at SS, so these gates alone take a stronger size.
proc place_at_clock_pin {cell clock_pin} {
    set pin [$clock_pin getBBox]
    set box [[$clock_pin getInst] getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
        set x [expr {[$box xMin] - [dbu $::macro_halo] - [[$cell getMaster] getWidth]}]
    } else {
        set x [expr {[$box xMax] + [dbu $::macro_halo]}]
    }
    $cell setLocation $x [$pin yMin]
    $cell setPlacementStatus PLACED
}

set table_gates {}
foreach clock_pin [dict keys $macro_clocks] {
    set driver [driver_of [dict get $macro_clocks $clock_pin]]
    if {$driver eq "" || ![is_clock_gate [$driver getInst]]} continue
    set gate [$driver getInst]
    lappend table_gates $gate
    $gate setDoNotTouch 0
    $gate swapMaster [[ord::get_db] findMaster $table_gate_master]
    $gate setDoNotTouch 1
    place_at_clock_pin $gate $clock_pin
}
detailed_placement
foreach gate $table_gates { $gate setPlacementStatus FIRM }

# TREES
# The clock-path slew limit stands only for this session, so that the tree
# builder sizes the leaves for the sign-off limit at the typical corner.
set_max_transition -clock_path $clock_sink_slew [all_clocks]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
foreach gate $table_gates { $gate setPlacementStatus PLACED }

# SPARE REGISTERS
# Each spare register goes back onto the leaf of the register before it in
# its chain, where the tree builder has put it on another.
set spares_moved 0
set spare_registers [lmap inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![is_flop $inst]} continue
    set inst
}]
foreach inst $spare_registers {
    set peer [chain_predecessor $inst]
    if {$peer eq ""} { fail "spare register [$inst getName] follows no register" }
    set leaf [[$peer findITerm CLK] getNet]
    set pin [$inst findITerm CLK]
    set old_leaf [$pin getNet]
    if {$old_leaf eq $leaf} continue
    $pin disconnect
    $pin connect $leaf
    incr spares_moved
    set driver [driver_of $old_leaf]
    if {[llength [$old_leaf getITerms]] == 1 && $driver ne "" && [is_buffer [$driver getInst]]} {
        set driver [$driver getInst]
        puts "leaf buffer [$driver getName] left without sinks, removed"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_leaf
    }
}
puts "spare registers moved to their chain predecessor's leaf: $spares_moved"

# SRAMS ON THE TREE
# A table macro goes back behind its own gate. The buffer macro, which sat on
# the clock port, gets a clock buffer of its own at its pin, so that its 25 fF
# never loads a net of the tree, and the buffer joins the ungated leaf nearest
# to it.
proc ungated_leaves {port} {
    set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set leaves {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[is_flop $inst] && [driver_of $net] ne ""} {
                dict set leaves $net [[driver_of $net] getInst]
            }
        }
    }
    return $leaves
}

set hooks {}
set added 0
dict for {pin net} $macro_clocks {
    set inst [$pin getInst]
    set driver [driver_of $net]
    if {$driver ne "" && [is_clock_gate [$driver getInst]]} {
        $pin connect $net
        dict set hooks $pin [[$driver getInst] findITerm CLK]
        continue
    }
    incr added
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] macro_clock_buffer_$added]
    set feed [odb::dbNet_create $block macro_clock_net_$added]
    $feed setSigType CLOCK
    [$buffer findITerm Y] connect $feed
    $pin connect $feed
    place_at_clock_pin $buffer $pin

    set port [input_port_of $net]
    lassign [centre $buffer] x y
    set best ""
    set nearest Inf
    dict for {leaf driver} [ungated_leaves $port] {
        lassign [centre $driver] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set best $leaf
        }
    }
    if {$best eq ""} { fail "no leaf of $port for [$inst getName]" }
    [$buffer findITerm A] connect $best
    dict set hooks $pin [$buffer findITerm A]
}
detailed_placement

# MACRO ARRIVAL
# The macros hold their inputs for 50 ps and give data 218 ps after their
# clock, so they are clocked ahead of the flops. Hold into them is then met
# with few buffers, and hold out of them keeps about 100 ps. The pin that
# joins the tree (the gate's or the buffer's input) moves up the tree one
# buffer at a time until the macro leads the flops' mean by macro_clock_lead.
# A move that would take the slew at the pin over macro_hook_slew is undone.
estimate_parasitics -placement
proc timing_pin {pin} {
    get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]
}

set flop_means {}
foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    dict set flop_means [get_name $clock] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

dict for {clock_pin hook} $hooks {
    set pin [timing_pin $clock_pin]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set target [expr {[dict get $flop_means $clock] - $macro_clock_lead}]
    set levels 0
    while {[get_property $pin arrival_max_rise] > $target} {
        set driver [driver_of [$hook getNet]]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} break
        set lower [$hook getNet]
        set upper [[[$driver getInst] findITerm A] getNet]
        set owner [$hook getInst]
        set kept [$owner isDoNotTouch]
        $owner setDoNotTouch 0
        $hook disconnect
        $hook connect $upper
        estimate_parasitics -placement
        if {[get_property [timing_pin $hook] slew_max] > $macro_hook_slew} {
            $hook disconnect
            $hook connect $lower
            $owner setDoNotTouch $kept
            estimate_parasitics -placement
            break
        }
        $owner setDoNotTouch $kept
        incr levels
    }
    puts [format "%s/%s: clock at %.1f ps against a flop mean of %.1f ps at SS, %d levels up" \
        [[$clock_pin getInst] getName] [[$clock_pin getMTerm] getName] \
        [get_property $pin arrival_max_rise] [dict get $flop_means $clock] $levels]
}

detailed_placement
check_legal_placement 4_cts

# LAUNCH AHEAD OF CAPTURE
# Each launch register of a pair in clock_launch_ahead whose clock arrives at
# SS later than the mean of its capture registers moves up the tree, one
# buffer at a time, so that the paths between them get the time back before
# any cell is sized. A move takes the register from its leaf onto the net
# that feeds the leaf's buffer.
estimate_parasitics -placement
foreach {launch capture} $clock_launch_ahead {
    set launchers [get_cells -quiet $launch]
    set capture_pins [get_pins -quiet -of_objects [get_cells -quiet $capture] -filter "is_clock == 1"]
    if {![llength $launchers] || ![llength $capture_pins]} { fail "clock_launch_ahead: $launch or $capture matches no register" }
    set arrivals [lmap pin $capture_pins { get_property $pin arrival_max_rise }]
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set moved 0
    set late 0
    set before {}
    set after {}
    foreach cell $launchers {
        set inst [$block findInst [get_full_name $cell]]
        set pin [get_pins [get_full_name $cell]/CLK]
        lappend before [get_property $pin arrival_max_rise]
        set iterm [$inst findITerm CLK]
        for {set level 0} {$level < $clock_launch_levels && [get_property $pin arrival_max_rise] > $target} {incr level} {
            set driver [driver_of [$iterm getNet]]
            if {$driver eq "" || ![is_buffer [$driver getInst]]} break
            set upper [[[$driver getInst] findITerm A] getNet]
            $iterm disconnect
            $iterm connect $upper
            incr moved
            estimate_parasitics -placement
        }
        if {[get_property $pin arrival_max_rise] > $target} { incr late }
        lappend after [get_property $pin arrival_max_rise]
    }
    puts [format "launch ahead %s -> %s: capture mean %.1f ps at SS, launch mean %.1f -> %.1f ps, %d moves, %d still later" \
        $launch $capture $target [expr {[tcl::mathop::+ {*}$before] / [llength $before]}] \
        [expr {[tcl::mathop::+ {*}$after] / [llength $after]}] $moved $late]
}

# REPAIR AFTER THE TREE
read_built_constraints
estimate_parasitics -placement
report_clock_slacks 4_cts_before_repair

repair_timing -setup -setup_margin $setup_margin
recover_power 4_cts
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_legal_placement 4_cts
estimate_parasitics -placement

# REPORTS
foreach corner [dict keys $corners] {
    report_clock_latency -corner $corner
}
report_clock_slacks 4_cts
check_slvt_share

global_connect
check_supplies
write_db $results_dir/4_cts.odb
