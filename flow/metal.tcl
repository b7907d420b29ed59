source [file join [file dirname [info script]] config.tcl]
source $root/flow/common.tcl
source $root/flow/config_route.tcl
source $root/flow/route_common.tcl
set_thread_count $route_threads

read_corners
read_db [file normalize $::env(ECO_BASE)]
read_built_constraints
set_layout_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $results_dir/reports
set block [ord::get_db_block]

source [file normalize $::env(ECO_PATCH)]
puts "patch: [llength $eco_cells] cells, [llength $eco_connections] connections,\
    [llength $eco_removed_registers] registers left over, [llength $eco_swept] cells left without a load"

set touched_nets {}
global_route -start_incremental

# The base holds its tie nets against repair, and the change moves pins on them.
foreach net [$block getNets] {
    if {[spare_tie_net $net]} { $net setDoNotTouch 0 }
}

# SPARES
# A spare is free while every input sits on a tie net of its group and its
# output drives nothing.

set free [dict create]
set low_ties {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    set master [[$inst getMaster] getName]
    if {$master eq [lindex $spare_ties 0]} {
        lappend low_ties [list [[$inst findITerm L] getNet] {*}[centre $inst]]
        continue
    }
    if {$master in $spare_ties} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ni {CLK SE SI} && ![spare_tie_net $net]} { set used 1 }
        if {[$iterm isOutputSignal] && $net ne "NULL" && ![is_flop $inst] && [llength [$net getITerms]] > 1} { set used 1 }
    }
    if {!$used} { dict lappend free $master $inst }
}
if {![llength $low_ties]} { fail "the base has no spare cells" }
dict for {master insts} $free { puts "free spares: [llength $insts] $master" }

proc nearest_low {inst} {
    lassign [centre $inst] x y
    set best ""
    foreach tie $::low_ties {
        lassign $tie net tx ty
        set gap [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$best eq "" || $gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    return $best
}

# LEFT-OVER CELLS
# The old swap registers stay on their leaves and chains with D tied low, and
# cells that the change leaves without a load keep their places with their
# inputs on the nearest tie-low net.
foreach name $eco_removed_registers {
    set inst [find_inst $name]
    move_pin [$inst findITerm D] [nearest_low $inst]
}
foreach name $eco_swept {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { move_pin $iterm [nearest_low $inst] }
    }
}

# AIMS
set leaving [dict create]
foreach name [concat $eco_removed_registers $eco_swept] { dict set leaving $name 1 }
set patch_master [dict create]
foreach cell $eco_cells { dict set patch_master {*}$cell }
set aims [patch_aims $eco_connections $leaving]

# MAPPING
# Registers take their spares first, as they are the fewest. Each cell takes
# the free spare of its master nearest to its aim.
set spare_of [dict create]
set order [concat $eco_new_registers [lmap cell $eco_cells {
    if {[lindex $cell 0] in $eco_new_registers} continue
    lindex $cell 0
}]]
set report [open $results_dir/reports/metal_spares.txt w]
foreach cell $order {
    set master [dict get $patch_master $cell]
    if {![dict exists $aims $cell]} { fail "patch cell $cell has no placed neighbour" }
    lassign [dict get $aims $cell] aim_x aim_y
    set candidates [expr {[dict exists $free $master] ? [dict get $free $master] : {}}]
    set best ""
    foreach inst $candidates index [lsearch -all $candidates *] {
        lassign [centre $inst] x y
        set gap [expr {abs($x - $aim_x) + abs($y - $aim_y)}]
        if {$best eq "" || $gap < $best_gap} {
            set best $index
            set best_gap $gap
        }
    }
    if {$best eq ""} { fail "no free spare $master left for $cell" }
    set inst [lindex $candidates $best]
    dict set free $master [lreplace $candidates $best $best]
    dict set spare_of $cell $inst
    $inst setDoNotTouch 0
    set line [format "%-28s %-22s for %-40s %6.2f um from its aim" [$inst getName] $master $cell [microns $best_gap]]
    puts "spare $line"
    puts $report $line
}
close $report

# CONNECTIONS
# A new register keeps its spare's output net, which already continues its
# chain, and the patch's net for that output is taken as that net.
set net_alias [dict create]
foreach name $eco_new_registers {
    foreach connection $eco_connections {
        lassign $connection cell pin net
        if {$cell eq $name && $pin eq "QN"} {
            dict set net_alias $net [[[dict get $spare_of $name] findITerm QN] getNet]
        }
    }
}
foreach name $eco_new_nets {
    if {[dict exists $net_alias $name]} continue
    if {[$block findNet $name] ne "NULL"} { fail "net $name exists already" }
    odb::dbNet_create $block $name
}
foreach connection $eco_connections {
    lassign $connection cell pin net_name
    if {[dict exists $net_alias $net_name] && $cell in $eco_new_registers && $pin eq "QN"} continue
    set inst [expr {[dict exists $spare_of $cell] ? [dict get $spare_of $cell] : [find_inst $cell]}]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "no pin [$inst getName]/$pin" }
    set net [expr {[dict exists $net_alias $net_name] ? [dict get $net_alias $net_name] : [find_net $net_name]}]
    move_pin $iterm $net
}

# CHANGED ENDPOINTS
# The data inputs of the spare registers taken and the register pins that the
# patch moved, timed at SS for setup and at FF for hold.
set endpoints {}
foreach name $eco_new_registers { lappend endpoints [[dict get $spare_of $name] findITerm D] }
foreach connection $eco_connections {
    lassign $connection cell pin net_name
    if {[dict exists $spare_of $cell]} continue
    set inst [find_inst $cell]
    if {[is_flop $inst]} { lappend endpoints [$inst findITerm $pin] }
}

proc endpoint_slacks {stage} {
    set worst_setup Inf
    set worst_hold Inf
    set short {}
    foreach iterm $::endpoints {
        set pin [get_pins [string map {\[ \\[ \] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        set worst_setup [expr {min($worst_setup, $setup)}]
        set worst_hold [expr {min($worst_hold, $hold)}]
        if {$hold < $::hold_margin} { lappend short $iterm }
    }
    puts [format "changed endpoints at %s: %d, worst setup %.1f ps, worst hold %.1f ps, %d under the hold margin" \
        $stage [llength $::endpoints] $worst_setup $worst_hold [llength $short]]
    return $short
}

# HOLD
# A changed endpoint under the hold margin gets a free spare delay cell, or a
# spare buffer, in front of it, nearest first. No other cell may serve.
estimate_parasitics -placement
set delay_masters {HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R}
for {set round 0} {$round < 3} {incr round} {
    set short [endpoint_slacks placement]
    if {![llength $short]} break
    foreach iterm $short {
        lassign [centre [$iterm getInst]] x y
        set best ""
        foreach master $delay_masters {
            foreach inst [expr {[dict exists $free $master] ? [dict get $free $master] : {}}] {
                lassign [centre $inst] sx sy
                set gap [expr {abs($sx - $x) + abs($sy - $y)}]
                if {$best eq "" || $gap < $best_gap} {
                    set best $inst
                    set best_gap $gap
                    set best_master $master
                }
            }
        }
        if {$best eq ""} { fail "no free spare delay cell for [[$iterm getInst] getName]" }
        dict set free $best_master [lsearch -all -inline -not -exact [dict get $free $best_master] $best]
        $best setDoNotTouch 0
        set delayed [odb::dbNet_create $block [$best getName]_hold]
        move_pin [$best findITerm A] [$iterm getNet]
        move_pin [$best findITerm Y] $delayed
        move_pin $iterm $delayed
        puts [format "hold: %s before %s/%s, %.2f um away" [$best getName] [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] [microns $best_gap]]
    }
    estimate_parasitics -placement
}

# ROUTING
# Only the nets whose pins changed lose their wires. No cell moves, so the
# rows keep their fill.
release_touched_nets $results_dir/reports/metal_nets.txt
global_route -end_incremental -congestion_report_file $results_dir/reports/metal_congestion.rpt
check_legal_placement metal

estimate_parasitics -global_routing
report_clock_slacks metal
if {[llength [endpoint_slacks "global route"]]} { fail "changed endpoints under the hold margin after repair" }

route_in_detail metal
write_db $results_dir/5_2_route.odb
