source [file join [file dirname [info script]] config.tcl]
source $root/flow/common.tcl
set_thread_count $threads

read_libraries
read_db $results_dir/3_2_scan.odb
read_constraints
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# PORT BUFFERS
# Port buffers stay out of SLVT, which the logic needs more. Buffers and
# inverters between a bus port and its register join that register's band.
buffer_ports -buffer_cell $port_buffer_master

proc join_band {pattern direction} {
    dict for {port register} [port_registers $pattern $direction] {
        set group [$register getGroup]
        set net [[[ord::get_db_block] findBTerm $port] getNet]
        while {$net ne "NULL"} {
            set next "NULL"
            if {$direction eq "in"} {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {[$iterm isInputSignal] && [is_buffer $inst]} {
                        if {[$inst getGroup] eq "NULL"} { $group addInst $inst }
                        set next [[$inst findITerm Y] getNet]
                    }
                }
            } else {
                set driver [driver_of $net]
                if {$driver ne "" && [is_buffer [$driver getInst]]} {
                    set inst [$driver getInst]
                    if {[$inst getGroup] eq "NULL"} { $group addInst $inst }
                    set next [[$inst findITerm A] getNet]
                }
            }
            set net $next
        }
    }
}
join_band "mbus_in*" in
join_band "mbus_out*" out

# PLACEMENT AND REPAIR
global_placement -incremental -density $place_density
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $place_setup_margin

# SPARE CELLS
# Spares join after repair, so that no repair sizes or buffers them, and are
# fixed once legal.
if {[llength $spare_groups]} {
    source $root/flow/spare_cells.tcl
    set spares [create_spares [spare_aims]]
}
detailed_placement
if {[llength $spare_groups]} {
    hook_up_spares $spares
    fix_spares
}
if {[catch {check_placement -verbose -report_file_name $results_dir/3_3_place_faults.rpt} message]} {
    fail "placement is illegal: $message"
}

# SCAN ENABLE TREE
set queue [list [[$block findBTerm $scan_enable] getNet]]
set tree_buffers 0
set enables 0
set widest 0
while {[llength $queue]} {
    set queue [lassign $queue net]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            incr tree_buffers
            lappend queue [[$inst findITerm Y] getNet]
        } else {
            incr enables
        }
    }
    set widest [expr {max($widest, $loads)}]
}
puts "scan enable tree: $tree_buffers buffers, $enables enable pins, at most $widest loads on a net"
if {!$tree_buffers} { fail "$scan_enable has no buffer tree" }

# CHECKS
# Macro legality
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro [$inst getName] is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro [$inst getName] lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set near [$other getBBox]
        if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            fail "macros [$inst getName] and [$other getName] overlap"
        }
    }
}

# An endpoint that check_setup lists passes only if a set_max_delay times it,
# as the synchronizer input does.
tee -variable setup_text {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
set section ""
set open_ends 0
foreach line [split $setup_text \n] {
    if {[regexp {^Warning: (.*)$} $line -> section]} {
        if {![string match -nocase *unconstrained* $section]} {
            puts $line
            incr open_ends
        }
        continue
    }
    set pin [string trim $line]
    if {$pin eq "" || ![string match -nocase *unconstrained* $section]} continue
    set pattern [string map {\[ \\[ \] \\] * \\* ? \\?} $pin]
    tee -quiet -variable path_text [list report_checks -to [get_pins $pattern] -format end]
    if {[regexp {path delay} $path_text] && [regexp -line {\((MET|VIOLATED)\)$} $path_text]} {
        puts "timed by a path delay alone: $pin"
    } else {
        puts "unconstrained: $pin"
        incr open_ends
    }
}
if {$open_ends} { fail "$open_ends endpoints or clocks left open by the constraints" }
tee -quiet -variable open_text {report_checks -unconstrained -format end -group_path_count 5}
if {[regexp -nocase {unconstrained} $open_text]} {
    puts $open_text
    fail "report_checks finds unconstrained paths"
}

# Supplies of the new cells
global_connect
check_supplies

write_db $results_dir/3_3_place.odb
write_def $results_dir/3_3_place.def
write_verilog -remove_cells [list $tap_master] $results_dir/3_3_place.v
