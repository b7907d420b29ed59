source [file join [file dirname [info script]] config.tcl]
source $root/flow/common.tcl
set_thread_count $threads

read_libraries
read_db $results_dir/3_1_gpl.odb
set block [ord::get_db_block]

# FLOPS BY CLOCK
# Gated flops count on the clock behind their gate.
set flops [dict create]
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    set clock [clock_source $inst]
    if {$clock ni [dict keys $scan_chains]} { fail "[$inst getName] is clocked by '$clock', which has no chains" }
    dict lappend flops $clock $inst
}
set first_stages [synchronizer_first_stages $async_inputs]
puts "synchronizer first stages: [lmap inst $first_stages { plain_name [$inst getName] }]"

# ORDER
# Each clock's flops are cut into horizontal bands by height, one band a
# chain, lowest chain in the lowest band. A chain runs east through the lower
# half of its band and back west through the upper half, so it starts and ends
# near its scan pins on the west edge.
proc by_height {insts} {
    lsort -integer -index 2 [lmap inst $insts { list $inst {*}[centre $inst] }]
}

set chain_flops [dict create]
dict for {clock chains} $scan_chains {
    if {![dict exists $flops $clock]} { fail "no flops on $clock" }
    set ranked [by_height [dict get $flops $clock]]
    set count [llength $ranked]
    foreach chain $chains index [lsearch -all $chains *] {
        set first [expr {$index * $count / [llength $chains]}]
        set last [expr {($index + 1) * $count / [llength $chains] - 1}]
        set band [lrange $ranked $first $last]
        set half [expr {[llength $band] / 2}]
        set outward [lsort -integer -index 1 [lrange $band 0 $half-1]]
        set inward [lsort -integer -decreasing -index 1 [lrange $band $half end]]
        set order [lmap entry [concat $outward $inward] { lindex $entry 0 }]

        # A synchronizer's first stage may not drive a scan output.
        set end [expr {[llength $order] - 1}]
        while {[lindex $order $end] in $first_stages} { incr end -1 }
        if {$end < 0} { fail "chain $chain holds only synchronizer stages" }
        set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
        dict set chain_flops $chain $order
    }
}

# STITCH
proc load_count {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    return $loads
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { fail "no port $name" }
    if {[$bterm getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return [$bterm getNet]
}

dict for {chain order} $chain_flops {
    set net [port_net "scan_in\[$chain\]"]
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [[$inst findITerm QN] getNet]
    }

    # The RTL ties each scan output low, through its port buffer. The tie is
    # cut where it meets the path to the port, and the chain's last QN takes
    # its place.
    set sink [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$sink getNet]
    while {1} {
        if {$tie_net eq "NULL"} break
        set driver [driver_of $tie_net]
        if {$driver eq ""} { fail "scan_out\[$chain\] is undriven" }
        set cell [$driver getInst]
        if {[regexp {^TIE} [[$cell getMaster] getName]]} break
        if {![is_buffer $cell] || [load_count $tie_net] != 1} {
            fail "scan_out\[$chain\] is driven by [plain_name [$cell getName]], not a tie"
        }
        set sink [$cell findITerm A]
        set tie_net [$sink getNet]
    }
    $sink disconnect
    $sink connect $net
    if {$tie_net ne "NULL" && [load_count $tie_net] == 0} {
        set driver [driver_of $tie_net]
        if {$driver ne ""} { odb::dbInst_destroy [$driver getInst] }
        odb::dbNet_destroy $tie_net
    }
    set last [lindex $order end]
    puts [format "chain %d: %d flops on %s, last %s" $chain [llength $order] [clock_source $last] [plain_name [$last getName]]]
}

write_db $results_dir/3_2_scan.odb
