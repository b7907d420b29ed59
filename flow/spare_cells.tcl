# GROUPS AND GRID
# A group's aim is the median centre of the placed cells that its patterns
# name. Grid points fall on the core at the grid's pitch, off the macros, the
# exclusive regions and the groups.
proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

proc spare_aims {} {
    set block [ord::get_db_block]
    set aims {}
    foreach {group patterns masters} $::spare_groups {
        set xs {}
        set ys {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    lassign [centre $inst] x y
                    lappend xs $x
                    lappend ys $y
                    break
                }
            }
        }
        if {![llength $xs]} { fail "spare group $group: no cell matches $patterns" }
        lappend aims $group [list [median $xs] [median $ys]] $masters
    }
    if {![llength $::spare_grid]} { return $aims }

    set keep_out {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach region [$block getRegions] {
        if {[$region getRegionType] ne "EXCLUSIVE"} continue
        foreach box [$region getBoundaries] { lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
    set margin [dbu $::spare_grid_margin]
    set group_aims [lmap {group aim masters} $aims { set aim }]
    set core [$block getCoreArea]
    set pitch_x [dbu [dict get $::spare_grid pitch_x]]
    set pitch_y [dbu [dict get $::spare_grid pitch_y]]
    set index 0
    for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < [$core yMax]} {incr y $pitch_y} {
        for {set x [expr {[$core xMin] + $pitch_x / 2}]} {$x < [$core xMax]} {incr x $pitch_x} {
            set clear 1
            foreach box $keep_out {
                lassign $box x1 y1 x2 y2
                if {$x > $x1 - $margin && $x < $x2 + $margin && $y > $y1 - $margin && $y < $y2 + $margin} { set clear 0 }
            }
            foreach aim $group_aims {
                lassign $aim ax ay
                if {abs($x - $ax) + abs($y - $ay) < $pitch_y / 2} { set clear 0 }
            }
            if {!$clear} continue
            lappend aims grid$index [list $x $y] [dict get $::spare_grid masters]
            incr index
        }
    }
    if {$index != [dict get $::spare_grid points]} {
        fail "the spare grid has $index points, [dict get $::spare_grid points] planned"
    }
    return $aims
}

# CREATION
# Every spare input goes to its group's tie-low net. The cells start in a
# small block at the aim, and legalization spreads them onto free sites.
proc create_spares {aims} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set spares {}
    foreach {group aim masters} $aims {
        lassign $aim ax ay
        set cells {}
        foreach {name pin value} [list tielo L lo tiehi H hi] master $::spare_ties {
            set tie [odb::dbInst_create $block [$db findMaster $master] spare_${group}_$name]
            [$tie findITerm $pin] connect [odb::dbNet_create $block spare_${group}_$value]
            lappend cells $tie
        }
        set low [$block findNet spare_${group}_lo]
        set index 0
        dict for {master_name count} $masters {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { fail "no master $master_name" }
            for {set n 0} {$n < $count} {incr n} {
                set inst [odb::dbInst_create $block $master spare_${group}_$index]
                incr index
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} continue
                    if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
                    $iterm connect $low
                }
                lappend cells $inst
                lappend spares $inst
            }
        }
        set columns [expr {int(ceil(sqrt([llength $cells] / 4.0)))}]
        foreach inst $cells position [lsearch -all $cells *] {
            set x [expr {$ax + ($position % $columns - $columns / 2) * [dbu 2.0]}]
            set y [expr {$ay + ($position / $columns - [llength $cells] / $columns / 2) * [dbu $::row_height]}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        puts [format "spare group %s: %d cells at %.2f %.2f um" $group [llength $cells] [microns $ax] [microns $ay]]
    }
    return $spares
}

# CLOCK AND SCAN
# Each spare register takes the clock net and scan enable of the nearest
# free-running register on the spare clock that no other spare follows, and
# joins that register's chain right after it.
proc hook_up_spares {spares} {
    set block [ord::get_db_block]
    set clock_net [[$block findBTerm $::spare_clock] getNet]
    set first_stages [synchronizer_first_stages $::async_inputs]
    set peers {}
    foreach inst [$block getInsts] {
        if {![is_flop $inst] || [string match spare_* [$inst getName]] || $inst in $first_stages} continue
        if {[[$inst findITerm CLK] getNet] eq $clock_net} { lappend peers [list $inst {*}[centre $inst]] }
    }
    foreach inst $spares {
        if {![is_flop $inst]} continue
        lassign [centre $inst] x y
        set best ""
        foreach peer $peers index [lsearch -all $peers *] {
            lassign $peer peer_inst px py
            set gap [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $gap < $best_gap} {
                set best $index
                set best_gap $gap
            }
        }
        if {$best eq ""} { fail "no free-running register left for [$inst getName]" }
        set peer [lindex $peers $best 0]
        set peers [lreplace $peers $best $best]

        [$inst findITerm CLK] connect [[$peer findITerm CLK] getNet]
        [$inst findITerm SE] connect [[$peer findITerm SE] getNet]
        set chain_net [[$peer findITerm QN] getNet]
        set followers [scan_followers $chain_net]
        set ports [scan_outputs $chain_net]
        if {![llength $followers] && ![llength $ports]} { fail "no chain found past [$peer getName]" }
        set own_net [odb::dbNet_create $block [$inst getName]_chain]
        [$inst findITerm QN] connect $own_net
        foreach iterm $followers {
            $iterm disconnect
            $iterm connect $own_net
        }
        foreach port $ports {
            $port disconnect
            $port connect $own_net
        }
        [$inst findITerm SI] connect $chain_net
        puts [format "spare register %s after %s, %.1f um" [$inst getName] [plain_name [$peer getName]] [microns $best_gap]]
    }
}

# The tie nets are held too, or repair buffers the larger groups' tie-low
# nets for the slew of their long wires.
proc fix_spares {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        $inst setPlacementStatus FIRM
        if {![is_flop $inst]} { $inst setDoNotTouch 1 }
    }
    foreach net [$block getNets] {
        if {[spare_tie_net $net]} { $net setDoNotTouch 1 }
    }
}
