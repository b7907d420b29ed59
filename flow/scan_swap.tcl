set block [ord::get_db_block]
set db [ord::get_db]

set enable_bterm [$block findBTerm $scan_enable]
if {$enable_bterm eq "NULL"} { fail "no port $scan_enable" }
set enable_net [$enable_bterm getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable]
    $enable_bterm connect $enable_net
}

# SCAN FLOPS
# The ASAP7 scan flop has QN only, like the flop it replaces, so the data
# polarity is kept. The masters differ in pins, so each flop is rebuilt under
# its own name. SI takes the flop's own QN until the chains are stitched, so
# that no shared tie net pulls the flops together in global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} { fail "no scan twin for $master" }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $enable_net
    set own_output [dict get $nets QN]
    if {$own_output eq "NULL"} {
        set own_output [odb::dbNet_create $block "${name}_scan"]
        [$scan_inst findITerm QN] connect $own_output
    }
    [$scan_inst findITerm SI] connect $own_output
    incr swapped
}

set plain_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} { lappend plain_flops $inst }
}
if {[llength $plain_flops]} {
    foreach inst [lrange $plain_flops 0 9] { puts "no scan twin: [$inst getName] [[$inst getMaster] getName]" }
    fail "[llength $plain_flops] registers have no scan twin"
}
puts "scan swap: $swapped flops"

# CLOCK GATES
# Gates stay as instantiated, with their test enable on the scan enable.
set gates 0
set rewired 0
foreach inst [$block getInsts] {
    if {![is_clock_gate $inst]} continue
    if {[[$inst getMaster] getName] ne $clock_gate_master} {
        fail "[$inst getName] is [[$inst getMaster] getName], not $clock_gate_master"
    }
    $inst setDoNotTouch 1
    set test_pin [$inst findITerm SE]
    set old_net [$test_pin getNet]
    if {$old_net ne $enable_net} {
        $test_pin disconnect
        $test_pin connect $enable_net
        incr rewired
        if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
            set tie [[lindex [$old_net getITerms] 0] getInst]
            if {[regexp {^TIE} [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
            odb::dbNet_destroy $old_net
        }
    }
    incr gates
}
puts "clock gates: $gates kept, $rewired test enables moved to $scan_enable"
