source [file join [file dirname [info script]] .. flow config.tcl]
source $root/flow/common.tcl
set_thread_count $threads

set design $results_dir/3_3_place.odb
if {[info exists ::env(CHECK_DESIGN)]} { set design [file normalize $::env(CHECK_DESIGN)] }
if {![file exists $design]} { fail "no design $design" }
read_libraries
if {[file extension $design] eq ".def"} { read_def $design } else { read_db $design }
set block [ord::get_db_block]
set db [ord::get_db]
puts "checking $design"

set misses 0
proc miss {message} {
    incr ::misses
    puts "MISS: $message"
}

proc box_um {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

set core [$block getCoreArea]
lassign [box_um $core] core_x1 core_y1 core_x2 core_y2
set core_width [expr {$core_x2 - $core_x1}]
set core_height [expr {$core_y2 - $core_y1}]

# UTILIZATION AT THE FLOORPLAN
# Counted afresh from the netlist that the layout was made from, with every
# flop taken as its scan twin, over the core of the placed design.
set netlist [open $netlist_file]
set areas [dict create]
set netlist_area 0.0
set netlist_cells 0
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s*\($} $line -> cell name]} continue
    regsub {^DFFHQN(x[0-9]_ASAP7_75t_[A-Z]+)$} $cell {SDFH\1} cell
    if {![dict exists $areas $cell]} {
        set master [$db findMaster $cell]
        dict set areas $cell [expr {$master eq "NULL" ? "" : [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set area [dict get $areas $cell]
    if {$area eq ""} continue
    set netlist_area [expr {$netlist_area + $area}]
    incr netlist_cells
}
close $netlist
if {!$netlist_cells} { fail "no cells read from $netlist_file" }
set utilization [expr {$netlist_area / ($core_width * $core_height)}]
puts [format "utilization at the floorplan: %d cells and macros, %.1f um2 over %.1f um2, %.2f%%" \
    $netlist_cells $netlist_area [expr {$core_width * $core_height}] [expr {100 * $utilization}]]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    miss [format "utilization %.2f%% is outside %.0f%% +/- %.0f%%" [expr {100 * $utilization}] \
        [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
}

# ASPECT
set aspect [expr {$core_width / $core_height}]
puts [format "core: %.3f x %.3f um, aspect %.3f" $core_width $core_height $aspect]
if {abs($aspect - $aspect_ratio) > $aspect_tolerance} {
    miss [format "aspect %.3f is outside %.1f +/- %.1f" $aspect $aspect_ratio $aspect_tolerance]
}

# KEEP-OUTS
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}
set planned_macros [expr {2 * [llength $table_rails] * [llength $table_windows] + 1}]
if {[llength $macros] != $planned_macros} { miss "[llength $macros] macros, $planned_macros planned" }
set halo [dbu $macro_halo]
set intruders {}
foreach macro $macros {
    set box [$macro getBBox]
    set x1 [expr {[$box xMin] - $halo}]
    set y1 [expr {[$box yMin] - $halo}]
    set x2 [expr {[$box xMax] + $halo}]
    set y2 [expr {[$box yMax] + $halo}]
    foreach inst $cells {
        set cell [$inst getBBox]
        if {[$cell xMin] < $x2 && [$cell xMax] > $x1 && [$cell yMin] < $y2 && [$cell yMax] > $y1} {
            lappend intruders "[$inst getName] in the halo of [$macro getName]"
        }
    }
}
puts "keep-outs: [llength $intruders] cells inside a macro halo of $macro_halo um"
foreach line [lrange $intruders 0 9] { miss $line }
if {[llength $intruders] > 10} { miss "and [expr {[llength $intruders] - 10}] more cells inside macro halos" }

# PIN SIDES
lassign [box_um [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
proc pin_box {bterm} {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { return [box_um $box] }
    }
    return ""
}

set pin_x [dict create]
set sides 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set planned ""
    foreach {side patterns} [list west $west_pins east $east_pins south $south_pins north $north_pins] {
        foreach pattern $patterns { if {[string match $pattern $name]} { set planned $side } }
    }
    if {$planned eq ""} {
        if {[$bterm getSigType] ni {POWER GROUND}} { miss "port $name has no planned side" }
        continue
    }
    set box [pin_box $bterm]
    if {$box eq ""} { miss "port $name has no pin"; continue }
    lassign $box x1 y1 x2 y2
    set side [expr {$x1 <= $die_x1 ? "west" : $x2 >= $die_x2 ? "east" : $y1 <= $die_y1 ? "south" : $y2 >= $die_y2 ? "north" : "inside"}]
    if {$side eq "inside"} {
        miss "port $name lies off the die edge, planned $planned"
    } elseif {$side ne $planned} {
        miss "port $name is on the $side side, planned $planned"
    } else {
        incr sides
    }
    dict set pin_x $name [expr {($x1 + $x2) / 2}]
}
puts "pin sides: $sides ports on their planned side"

set aligned 0
set bits 0
dict for {name x} $pin_x {
    if {![regexp {^mbus_in\[(\d+)\]$} $name -> bit]} continue
    incr bits
    set out "mbus_out\[$bit\]"
    if {![dict exists $pin_x $out]} { miss "no pin for $out"; continue }
    if {abs([dict get $pin_x $out] - $x) > 0.0005} {
        miss [format "mbus_in\[%d\] at x %.3f, mbus_out\[%d\] at x %.3f" $bit $x $bit [dict get $pin_x $out]]
    } else {
        incr aligned
    }
}
puts "bus pins: $aligned of $bits bits with mbus_in and mbus_out at the same x"
if {!$bits || $aligned != $bits} { miss "$aligned of $bits bus bits aligned" }

# MACRO ORIENTATION
# A macro's pins all lie on one edge. The side is read from where its first
# clock pin lies within its outline.
proc pin_side {inst} {
    set box [$inst getBBox]
    set pin [[lindex [macro_clock_iterms $inst] 0] getBBox]
    set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
    expr {$centre - [$box xMin] < [$box xMax] - $centre ? "west" : "east"}
}

proc find_macro {master path} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match "$path/*" [plain_name [$inst getName]]]} { return $inst }
    }
    return ""
}

set rows {}
foreach rail $table_rails orients $table_orients {
    foreach pair $table_windows {
        lassign $pair west_window east_window
        set west [find_macro $table_macro $rail/$west_window]
        set east [find_macro $table_macro $rail/$east_window]
        if {$west eq "" || $east eq ""} { miss "no macros for $rail $pair"; continue }
        set name "$rail/$west_window and $east_window"
        if {[list [$west getOrient] [$east getOrient]] ne $orients} {
            miss "$name stand at [$west getOrient] and [$east getOrient], planned [join $orients " and "]"
        }
        if {[[$west getBBox] xMax] > [[$east getBBox] xMin]} { miss "$name are not west and east of each other" }
        if {[[$west getBBox] yMin] != [[$east getBBox] yMin]} { miss "$name are not in one row" }
        if {[pin_side $west] ne "east" || [pin_side $east] ne "west"} {
            miss "$name do not face each other (pins [pin_side $west] and [pin_side $east])"
        } else {
            puts "macros: $name face each other at [$west getOrient] and [$east getOrient] across [format %.2f \
                [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]] um"
        }
        dict lappend rows $rail [[$west getBBox] yMin]
    }
}
if {[dict size $rows] == 2} {
    lassign [dict keys $rows] north south
    if {[tcl::mathfunc::min {*}[dict get $rows $north]] <= [tcl::mathfunc::max {*}[dict get $rows $south]]} {
        miss "the $north row is not north of the $south row"
    }
}
set buffer ""
foreach inst $macros { if {[[$inst getMaster] getName] eq $buffer_macro} { set buffer $inst } }
if {$buffer eq ""} {
    miss "no $buffer_macro"
} elseif {[pin_side $buffer] ne "west"} {
    miss "the buffer macro faces [pin_side $buffer], not west"
} else {
    puts "macros: the buffer faces west"
}

# SCAN CHAINS
# Chains from scan input to scan output
proc loads_through_buffers {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
            }
        }
    }
    return $found
}

set first_stages [synchronizer_first_stages $async_inputs]
set chained [dict create]
set chains 0
dict for {clock numbers} $scan_chains {
    foreach chain $numbers {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { miss "scan_in\[$chain\] is not connected"; continue }
        set net [$bterm getNet]
        set length 0
        set last ""
        set ended 0
        while {1} {
            set loads [loads_through_buffers $net]
            set inputs [lmap load $loads { if {[string match *dbITerm* $load]} { set load } else continue }]
            set outputs [lmap load $loads { if {[string match *dbBTerm* $load]} { set load } else continue }]
            if {[llength $outputs]} {
                if {[llength $outputs] > 1 || [[lindex $outputs 0] getName] ne "scan_out\[$chain\]" || [llength $inputs]} {
                    miss "chain $chain reaches [lmap port $outputs { $port getName }] and [llength $inputs] scan inputs"
                }
                set ended 1
                break
            }
            if {[llength $inputs] != 1} {
                miss "chain $chain: [llength $inputs] scan inputs after [expr {$last eq "" ? "scan_in" : [plain_name [$last getName]]}]"
                break
            }
            set last [[lindex $inputs 0] getInst]
            if {[dict exists $chained [$last getId]]} { miss "chain $chain loops or joins another at [$last getName]"; break }
            dict set chained [$last getId] $chain
            incr length
            set source [clock_source $last]
            if {$source ne $clock} { miss "chain $chain holds [plain_name [$last getName]] on '$source', planned $clock" }
            set net [[$last findITerm QN] getNet]
        }
        if {!$ended} continue
        incr chains
        if {$last ne "" && $last in $first_stages} { miss "chain $chain ends on synchronizer stage [plain_name [$last getName]]" }
        puts "chain $chain: $length flops on $clock, ends on [expr {$last eq "" ? "nothing" : [plain_name [$last getName]]}]"
    }
}
set expected [llength [concat {*}[dict values $scan_chains]]]
if {$chains != $expected} { miss "$chains chains end at their scan outputs, $expected planned" }
set loose 0
foreach inst $cells {
    if {[is_flop $inst] && ![dict exists $chained [$inst getId]]} {
        if {$loose < 10} { miss "[plain_name [$inst getName]] is in no chain" }
        incr loose
    }
}
puts "scan flops outside the chains: $loose"

# ROUTING LAYERS
if {$signal_layers ne "M2-M7"} { miss "the flow routes signals on $signal_layers, not M2-M7" }
if {[file extension $design] eq ".def"} {
    puts "routing layers: flow settings $signal_layers (a DEF keeps no layer range)"
} else {
    set tech [$db getTech]
    set low [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
    set high [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
    puts "routing layers: flow settings $signal_layers, database $low-$high"
    if {"$low-$high" ne "M2-M7"} { miss "the database routes signals on $low-$high" }
}

# OUTLINE
# The die, every pin box and every macro's origin and orientation, in database
# units, one sorted line each. A speed grade must fit the base's place on the
# chip. Its check names the base's listing in FLOORPLAN_REFERENCE and fails on
# any difference.
set outline [list "units [$block getDbUnitsPerMicron]"]
set die [$block getDieArea]
lappend outline "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set pins 0
foreach bterm [$block getBTerms] {
    incr pins
    set boxes 0
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend outline "pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            incr boxes
        }
    }
    if {!$boxes} { lappend outline "pin [$bterm getName] none" }
}
foreach macro $macros {
    lassign [$macro getLocation] x y
    lappend outline "macro [plain_name [$macro getName]] [[$macro getMaster] getName] $x $y [$macro getOrient]"
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend outline "region [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
set outline [lsort -dictionary $outline]

# Entries by kind and name. A pin with several boxes keeps them all, sorted.
proc outline_entries {lines source} {
    set entries [dict create]
    set number 0
    foreach line $lines {
        incr number
        if {[string trim $line] eq ""} continue
        set fields [split $line " "]
        if {[regexp {^units [0-9]+$} $line] || [regexp {^die( -?[0-9]+){4}$} $line]} {
            set width 1
        } elseif {[regexp {^pin \S+ (none|\S+( -?[0-9]+){4})$} $line]
                  || [regexp {^macro \S+ \S+( -?[0-9]+){2} (R0|R90|R180|R270|MX|MY|MXR90|MYR90)$} $line]
                  || [regexp {^region \S+( -?[0-9]+){4}$} $line]} {
            set width 2
        } else {
            miss "line $number of $source is not understood: $line"
            continue
        }
        dict lappend entries [join [lrange $fields 0 $width-1] " "] [join [lrange $fields $width end] " "]
    }
    dict map {key values} $entries { lsort -dictionary $values }
}

# The reference is read before this layout's listing is written, because it
# can be an earlier listing of the same layout.
set reference ""
set reference_lines {}
if {[info exists ::env(FLOORPLAN_REFERENCE)] && $::env(FLOORPLAN_REFERENCE) ne ""} {
    set reference [file normalize $::env(FLOORPLAN_REFERENCE)]
    if {[file exists $reference]} {
        set handle [open $reference]
        set reference_lines [split [read $handle] "\n"]
        close $handle
    } else {
        miss "no reference outline $reference"
        set reference ""
    }
}

file mkdir $results_dir/reports
set outline_file $results_dir/reports/outline.txt
set handle [open $outline_file w]
puts $handle [join $outline "\n"]
close $handle
puts [format "outline: die %.3f x %.3f um, %d pins and %d macros listed in %s" [microns [$die dx]] [microns [$die dy]] \
    $pins [llength $macros] $outline_file]

# Both listings are walked, so that a missing or an extra pin or macro counts
# as well as one that moved. Only the entries that outline_reference_keys
# names are compared.
proc compared_entries {entries} {
    dict filter $entries script {key value} {
        set wanted 0
        foreach pattern $::outline_reference_keys {
            if {[string match $pattern $key]} { set wanted 1 }
        }
        set wanted
    }
}

if {$reference ne ""} {
    set own [compared_entries [outline_entries $outline $outline_file]]
    set expected [compared_entries [outline_entries $reference_lines $reference]]
    set differences 0
    foreach key [lsort -dictionary -unique [concat [dict keys $own] [dict keys $expected]]] {
        if {![dict exists $expected $key]} {
            miss "$key is [join [dict get $own $key] "; "], not in the reference"
        } elseif {![dict exists $own $key]} {
            miss "$key is missing, reference [join [dict get $expected $key] "; "]"
        } elseif {[dict get $own $key] ne [dict get $expected $key]} {
            miss "$key is [join [dict get $own $key] "; "], reference [join [dict get $expected $key] "; "]"
        } else {
            continue
        }
        incr differences
    }
    if {$differences} {
        puts "outline: $differences differences from the reference $reference"
    } else {
        puts "outline: [dict size $own] entries ($outline_reference_keys) equal the reference $reference"
    }
}

if {$misses} {
    puts "FLOORPLAN CHECK FAILED: $misses misses"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
