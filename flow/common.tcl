# LIBRARIES
proc read_libraries {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
    foreach lib $::slow_libs { read_liberty $lib }
}

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

# Synthesis writes flat names with escaped separators (u_shape_i\/u_w0b0\/u_macro or
# u_shape_i.u_w0b0.u_macro). Compare names in one plain form.
proc plain_name {name} {
    string map {\\ "" . /} $name
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# SDC
# The layout stages read the SDC with scan_en free, so that shift paths and
# gated registers are timed and repaired and scan_en gets its buffer tree. The
# report reads it in function mode. The SDC is read through tee, so that a
# name that matches nothing stops the stage.
proc read_constraints {{mode layout}} {
    if {$mode eq "layout"} { set ::env(SCAN_EN_FREE) 1 } else { set ::env(SCAN_EN_FREE) 0 }
    foreach file [concat [list $::sdc_file] $::sdc_extra] {
        tee -variable text [list read_sdc $file]
        set misses [regexp -all -inline -line {^.*not found.*$} $text]
        if {[llength $misses]} {
            foreach line $misses { puts "unmatched: $line" }
            fail "[llength $misses] constraints in [file tail $file] match nothing"
        }
    }
}

# SUPPLIES
proc check_supplies {} {
    foreach net [list $::power_net $::ground_net] {
        if {[catch {check_power_grid -net $net -error_file $::results_dir/supply_$net.rpt} message]} {
            fail "supply $net: $message"
        }
    }
    set unconnected 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
                incr unconnected
            }
        }
    }
    if {$unconnected} { fail "$unconnected supply pins unconnected" }
}

# CELL CLASSES
proc is_flop {inst} {
    regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc is_buffer {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc is_clock_gate {inst} {
    regexp {^ICG} [[$inst getMaster] getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc input_port_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    return ""
}

# Clock port behind a register
proc clock_source {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 100} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set port [input_port_of $net]
        if {$port ne ""} { return $port }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        if {[is_clock_gate $cell]} {
            set iterm [$cell findITerm CLK]
        } elseif {[is_buffer $cell]} {
            set iterm [$cell findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# Registers whose data input is reached from an asynchronous port through
# logic alone: the first stages of synchronizers. A chain must not end on one.
proc synchronizer_first_stages {ports} {
    set block [ord::get_db_block]
    set queue {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} { fail "no port $port" }
        if {[$bterm getNet] ne "NULL"} { lappend queue [$bterm getNet] }
    }
    set seen [dict create]
    set stages {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            if {[is_flop $inst]} {
                if {[[$iterm getMTerm] getName] eq "D" && $inst ni $stages} { lappend stages $inst }
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            }
        }
    }
    return $stages
}

# Registers at bus ports
proc port_registers {pattern direction} {
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set net [$bterm getNet]
        set register ""
        for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
            set next "NULL"
            if {$direction eq "in"} {
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} { set register $inst; break }
                    if {[is_buffer $inst]} { set next [[$inst findITerm Y] getNet] }
                }
            } else {
                set driver [driver_of $net]
                if {$driver eq ""} break
                set inst [$driver getInst]
                if {[is_flop $inst]} { set register $inst; break }
                if {[is_buffer $inst]} { set next [[$inst findITerm A] getNet] }
            }
            if {$register ne ""} break
            set net $next
        }
        if {$register eq ""} { fail "no register found at port [$bterm getName]" }
        dict set found [$bterm getName] $register
    }
    return $found
}

# Cells of each top-level unit. Registers and macros keep their unit in their
# names, while synthesis names the logic anonymously, so each logic cell joins
# the unit of the first register or macro that its output reaches.
proc cells_by_unit {} {
    set units [dict create]
    set claimed [dict create]
    set queue {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_flop $inst] && ![[$inst getMaster] isBlock] && ![is_clock_gate $inst]} continue
        set unit [lindex [split [plain_name [$inst getName]] /] 0]
        if {![[$inst getMaster] isBlock]} { dict lappend units $unit $inst }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [list $unit [$iterm getNet]] }
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry unit net
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {[dict exists $claimed [$inst getId]]} continue
        if {[is_flop $inst] || [is_clock_gate $inst] || [[$inst getMaster] isBlock]} continue
        dict set claimed [$inst getId] 1
        dict lappend units $unit $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [list $unit [$iterm getNet]] }
        }
    }
    return $units
}

proc unit_cells {units names} {
    set found {}
    foreach name $names {
        if {[dict exists $units $name]} { lappend found {*}[dict get $units $name] }
    }
    return $found
}

# A spare group's tie net
proc spare_tie_net {net} {
    expr {$net ne "NULL" && [regexp {^spare_\w+_(lo|hi)$} [$net getName]]}
}

# Clock pins of a macro, found by the names in macro_clock_pins
proc macro_clock_iterms {inst} {
    set pins {}
    foreach name $::macro_clock_pins {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && $iterm ne ""} { lappend pins $iterm }
    }
    if {![llength $pins]} { fail "macro [$inst getName] has no clock pin among $::macro_clock_pins" }
    return $pins
}

proc macro_instance {master path} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match "$path/*" [plain_name [$inst getName]]]} {
            return $inst
        }
    }
    fail "no $master under $path"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc instance_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

# SCAN CHAINS
proc scan_outputs {net} {
    lmap port [$net getBTerms] { if {[string match scan_out* [$port getName]]} { set port } else continue }
}

# Pins on the chain past a register output: scan inputs, and buffers whose
# outputs lead only to scan inputs and scan outputs. A buffer that also feeds
# logic or another port stays with the register's function, and the scan
# inputs behind it move alone. Repair shares such buffers at 800 ps.
proc scan_followers {net} {
    set followers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_flop $inst]} {
            if {[$iterm getMTerm] eq [[$inst getMaster] findMTerm SI]} { lappend followers $iterm }
        } elseif {[is_buffer $inst]} {
            set output [lindex [lmap pin [$inst getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }] 0]
            set downstream [$output getNet]
            set loads [expr {[llength [$downstream getITerms]] - 1}]
            set ports [llength [$downstream getBTerms]]
            set chain_loads [llength [scan_followers $downstream]]
            set chain_ports [llength [scan_outputs $downstream]]
            if {$chain_loads == $loads && $chain_ports == $ports && $loads + $ports > 0} {
                lappend followers $iterm
            } else {
                lappend followers {*}[scan_followers $downstream]
            }
        }
    }
    return $followers
}

# Register whose output reaches a register's scan input, through buffers
proc chain_predecessor {inst} {
    set net [[$inst findITerm SI] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        if {[is_flop $cell]} { return $cell }
        if {![is_buffer $cell]} { return "" }
        set net [[$cell findITerm A] getNet]
    }
    return ""
}
