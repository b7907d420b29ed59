source [file join [file dirname [info script]] .. flow config.tcl]
source $root/flow/common.tcl
set_thread_count $threads

set faults {}
proc fault {message} {
    lappend ::faults $message
}

proc stop {message} {
    puts "FAIL: $message"
    puts "SPARE CHECK FAILED"
    exit 1
}

set use_mode ""
if {[info exists ::env(SPARE_USE)]} { set use_mode $::env(SPARE_USE) }
if {$use_mode ni {"" allowed}} { stop "SPARE_USE must be empty or 'allowed', not '$use_mode'" }
set design $results_dir/6_final.odb
if {[info exists ::env(CHECK_DESIGN)] && $::env(CHECK_DESIGN) ne ""} { set design [file normalize $::env(CHECK_DESIGN)] }
if {![file exists $design]} { stop "no design $design" }
foreach name {spare_masters spare_ties} {
    if {![info exists $name]} { stop "the settings give no $name" }
}
lassign $spare_ties low_tie high_tie

# The layout tool may write a newer database than the one reading it, and a
# DEF is then read over the kit's LEFs.
if {[file extension $design] eq ".def"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_def $design
} else {
    read_db $design
}
set block [ord::get_db_block]
puts "checking spares in $design"
if {$use_mode eq "allowed"} { puts "used spares are allowed" }

# GROUPS
# Each group maps its masters to counts, in the order in which the spares
# are numbered. The grid points depend on the placement that made them, so
# unless the settings give their number, the grid runs to the highest point
# found.
set groups [dict create]
foreach {group patterns masters} $spare_groups {
    dict set groups $group $masters
}
if {[llength $spare_grid]} {
    if {![dict exists $spare_grid masters]} { stop "spare_grid gives no masters" }
    if {[dict exists $spare_grid points]} {
        set points [dict get $spare_grid points]
    } else {
        set points 0
        foreach inst [$block getInsts] {
            if {[regexp {^spare_grid([0-9]+)_} [$inst getName] -> point]} { set points [expr {max($points, $point + 1)}] }
        }
        puts "grid points found: $points"
    }
    for {set point 0} {$point < $points} {incr point} {
        dict set groups grid$point [dict get $spare_grid masters]
    }
}
if {![dict size $groups]} { stop "the settings give no spare groups" }
dict for {group masters} $groups {
    dict for {master count} $masters {
        if {$master ni $spare_masters} { fault "group $group takes $master, which is not among spare_masters" }
    }
}

# NET WALKS
# Scan paths and the scan enable tree may pass through buffers, inverters and
# hold delay cells that repair inserted.
proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return ""
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}

# Ends of a scan path: {scan input}, {scan output} or {load} entries.
proc path_ends {net} {
    set ends {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "OUTPUT"} continue
            if {[string match scan_out* [$bterm getName]]} {
                lappend ends [list scan_output $bterm]
            } else {
                lappend ends [list load $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend queue {*}[output_nets $inst]
            } elseif {[is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend ends [list scan_input $iterm]
            } else {
                lappend ends [list load $iterm]
            }
        }
    }
    return $ends
}

# Register whose QN reaches a scan input, or a description of what does
proc scan_source {iterm} {
    for {set depth 0} {$depth < 100} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "no net" }
        set port [input_port_of $net]
        if {$port ne ""} { return "port $port" }
        set driver [driver_of $net]
        if {$driver eq ""} { return "no driver on [$net getName]" }
        set inst [$driver getInst]
        if {[is_flop $inst] && [[$driver getMTerm] getName] eq "QN"} { return $inst }
        if {![is_buffer $inst]} { return "[[$inst getMaster] getName] [$inst getName]" }
        set iterm [input_of $inst]
    }
    return "a loop"
}

# Port behind a pin through buffers alone, with the count of inverters, or
# the name of the first other cell met
proc port_behind {iterm} {
    set inversions 0
    for {set depth 0} {$depth < 100} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return [list "" 0 "no net"] }
        set port [input_port_of $net]
        if {$port ne ""} { return [list $port $inversions ""] }
        set driver [driver_of $net]
        if {$driver eq ""} { return [list "" 0 "no driver"] }
        set inst [$driver getInst]
        if {![is_buffer $inst]} { return [list "" 0 "[[$inst getMaster] getName] [$inst getName]"] }
        if {[string match INV* [[$inst getMaster] getName]]} { incr inversions }
        set iterm [input_of $inst]
    }
    return [list "" 0 "a loop"]
}

proc net_name {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    $net getName
}

# Other pins on the net of a spare output
proc other_pins {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}
}

# SPARES BY GROUP
set spares [dict create]   ;# instance name to {group master}
set ties {}
dict for {group masters} $groups {
    set index 0
    dict for {master count} $masters {
        for {set copy 0} {$copy < $count} {incr copy} {
            set name spare_${group}_$index
            incr index
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                fault "$name ($master) is missing"
                continue
            }
            set found [[$inst getMaster] getName]
            if {$found ne $master} {
                fault "$name is a $found, not a $master"
                continue
            }
            dict set spares $name [list $group $master]
        }
    }

    foreach {kind master net_kind} [list tielo $low_tie lo tiehi $high_tie hi] {
        set name spare_${group}_$kind
        set net_name spare_${group}_$net_kind
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fault "tie cell $name is missing"
            continue
        }
        lappend ties $inst
        if {[[$inst getMaster] getName] ne $master} { fault "$name is a [[$inst getMaster] getName], not a $master" }
        set nets [lmap net [output_nets $inst] { $net getName }]
        if {$nets ne [list $net_name]} { fault "$name drives [expr {[llength $nets] ? [join $nets {, }] : {no net}}], not $net_name" }
    }
}

# Spares that no setting asks for
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(.+)_([0-9]+|tielo|tiehi)$} $name -> group suffix]} continue
    if {![dict exists $groups $group]} {
        fault "$name belongs to no group of the settings"
    } elseif {[string is integer $suffix] && ![dict exists $spares $name]} {
        set total [tcl::mathop::+ 0 {*}[dict values [dict get $groups $group]]]
        if {$suffix >= $total} { fault "$name is beyond the $total spares of group $group" }
    }
}

# TIES AND LOADS
# A spare is used when an input leaves its own group's tie nets or an output
# gains a load. For a register the tie is D alone and the load is anything
# beyond the next link of its chain.
set used [dict create]
dict for {name entry} $spares {
    lassign $entry group master
    set inst [$block findInst $name]
    set low spare_${group}_lo
    set high spare_${group}_hi
    set reasons {}

    if {$master eq $scan_flop_master} {
        set data [net_name [$inst findITerm D]]
        if {$data eq ""} {
            fault "$name D is on no net"
        } elseif {$data eq $high} {
            fault "$name D is on $high, not $low"
        } elseif {$data ne $low} {
            lappend reasons "D on $data"
        }
        set chain_net [[$inst findITerm QN] getNet]
        if {$chain_net eq "NULL"} {
            fault "$name QN is on no net"
            continue
        }
        set ends [path_ends $chain_net]
        set links [lmap end $ends { if {[lindex $end 0] eq "load"} continue; set end }]
        set loads [expr {[llength $ends] - [llength $links]}]
        if {$loads} { lappend reasons "QN reaches $loads loads outside the chain" }
        if {[llength $links] != 1} { fault "$name QN reaches [llength $links] scan inputs or outputs, not one" }
    } else {
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal]} {
                set net [net_name $iterm]
                if {$net eq ""} {
                    fault "$name input $pin is on no net"
                } elseif {$net ni [list $low $high]} {
                    lappend reasons "$pin on $net"
                }
            } elseif {[$iterm isOutputSignal]} {
                set others [other_pins $iterm]
                if {$others} { lappend reasons "$pin drives [net_name $iterm] with $others other pins" }
            }
        }
    }

    if {[llength $reasons]} {
        dict set used $name $reasons
        if {$use_mode ne "allowed"} { fault "$name is used: [join $reasons {, }]" }
    }
}

# SPARE REGISTERS
# Each takes the clock leaf of the register before it in its chain, which
# must run on the free-running mod_clk tree.
set registers 0
dict for {name entry} $spares {
    lassign $entry group master
    if {$master ne $scan_flop_master} continue
    incr registers
    set inst [$block findInst $name]
    set clock [$inst findITerm CLK]

    lassign [port_behind [$inst findITerm SE]] port inversions other
    if {$port ne $scan_enable || $inversions % 2} {
        fault "$name SE is not on the $scan_enable network ([expr {$other ne "" ? $other : "port '$port', $inversions inverters"}])"
    }

    set before [scan_source [$inst findITerm SI]]
    if {![string match *dbInst* $before]} {
        fault "$name SI is reached from $before, not from a register"
        continue
    }
    set before_name [plain_name [$before getName]]
    if {[$clock getNet] eq "NULL" || [$clock getNet] ne [[$before findITerm CLK] getNet]} {
        fault "$name CLK is on '[net_name $clock]', $before_name before it in the chain on '[net_name [$before findITerm CLK]]'"
    }
    lassign [port_behind [$before findITerm CLK]] port inversions other
    if {$port ne $spare_clock} {
        fault "$before_name before $name in the chain is not on the free-running $spare_clock tree ([expr {$other ne "" ? $other : "port $port"}])"
    }
}

# PLACEMENT
foreach inst [concat [lmap name [dict keys $spares] { $block findInst $name }] $ties] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fault "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
}

# TABLES
# The grid points share one set of rows.
proc add_row {table key count unused taken} {
    upvar $table rows
    if {![dict exists $rows $key]} { dict set rows $key {0 0 0} }
    lassign [dict get $rows $key] all free busy
    dict set rows $key [list [expr {$all + $count}] [expr {$free + $unused}] [expr {$busy + $taken}]]
}

set counts [dict create]
dict for {name entry} $spares {
    lassign $entry group master
    if {[dict exists $used $name]} { dict incr counts "$group $master used" } else { dict incr counts "$group $master unused" }
}
set rows [dict create]
set by_master [dict create]
dict for {group masters} $groups {
    set label $group
    if {[regexp {^grid[0-9]+$} $group]} { set label "grid0-[expr {$points - 1}]" }
    dict for {master count} $masters {
        set unused 0
        set taken 0
        if {[dict exists $counts "$group $master unused"]} { set unused [dict get $counts "$group $master unused"] }
        if {[dict exists $counts "$group $master used"]} { set taken [dict get $counts "$group $master used"] }
        add_row rows [list $label $master] $count $unused $taken
        add_row by_master $master $count $unused $taken
    }
}

puts ""
puts [format "%-12s %-22s %6s %7s %5s" group master count unused used]
dict for {key row} $rows {
    puts [format "%-12s %-22s %6d %7d %5d" {*}$key {*}$row]
}
puts [format "%d groups, %d spares found, %d registers, %d tie cells" [dict size $groups] [dict size $spares] $registers [llength $ties]]

if {$use_mode eq "allowed"} {
    puts ""
    puts [format "%-22s %6s %5s" master count used]
    dict for {master row} $by_master {
        lassign $row all free busy
        if {$busy} { puts [format "%-22s %6d %5d" $master $all $busy] }
    }
    puts [format "%-22s %6d %5d" total [tcl::mathop::+ {*}[lmap row [dict values $by_master] { lindex $row 0 }]] [dict size $used]]
    puts ""
    puts "used spares:"
    dict for {name reasons} $used {
        puts [format "    %-24s %-22s %s" $name [lindex [dict get $spares $name] 1] [join $reasons {, }]]
    }
}

# VERDICT
puts ""
set shown 0
foreach message $faults {
    if {[incr shown] > 100} break
    puts "FAIL: $message"
}
if {[llength $faults] > 100} { puts "... [llength $faults] faults in all" }
if {[llength $faults]} {
    puts "SPARE CHECK FAILED: [llength $faults] [expr {[llength $faults] == 1 ? "fault" : "faults"}]"
    exit 1
}
puts "SPARE CHECK PASSED"
