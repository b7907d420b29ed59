source [file join [file dirname [info script]] config.tcl]
source $root/flow/common.tcl
set_thread_count $threads

read_libraries
read_verilog $netlist_file
link_design $top
read_constraints

source $root/flow/scan_swap.tcl

# OUTLINE
# Utilization counts every cell of the scan-mapped netlist and the macros.
# Taps, port buffers and repair come on top of it.
set block [ord::get_db_block]
set db [ord::get_db]
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}
set cell_area [instance_area $cells]
set macro_area [instance_area $macros]
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set row_pairs [expr {round(sqrt($core_area / $aspect_ratio) / (2 * $row_height))}]
set core_height [expr {2 * $row_pairs * $row_height}]
set core_sites [expr {round($core_area / $core_height / $site_width)}]
set core_width [expr {$core_sites * $site_width}]

# The outline is fixed at RTL freeze. A netlist that no longer fills it to
# the target utilization stops the stage, since the outline must not move.
if {[llength $frozen_core]} {
    lassign $frozen_core core_width core_height
    set frozen_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
    if {abs($frozen_utilization - $target_utilization) > $utilization_tolerance} {
        fail [format "utilization %.2f%% in the frozen core, target %.0f%%" [expr {100 * $frozen_utilization}] [expr {100 * $target_utilization}]]
    }
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: %d cells %.1f um2, %d macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%, aspect %.3f" \
    [llength $cells] $cell_area [llength $macros] $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$core_width / $core_height}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_script

# CHANNEL WIDTHS
# A channel between facing table macros holds the bank mux and its register
# for the 64 read bits of one window, and room for hold buffers on every input
# of both macros, since the macro inputs want 50 ps of hold.
proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { fail "no master $name" }
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

proc macro_pin_counts {master {skip {}}} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] in $::macro_clock_pins} continue
        if {[$mterm getName] in $skip} continue
        if {[$mterm getIoType] eq "INPUT"} { incr inputs } else { incr outputs }
    }
    list $inputs $outputs
}

# The tie cell that drives a macro input, or nothing
proc tie_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} { return "" }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} { return "" }
    $driver getInst
}

proc signal_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { return $iterm }
    }
    fail "[$inst getName] has no signal pin"
}

# Pins of a macro on a tie cell's net need no hold buffers.
proc tied_pins {inst} {
    set names {}
    foreach iterm [$inst getITerms] {
        if {[tie_driver $iterm] ne ""} { lappend names [[$iterm getMTerm] getName] }
    }
    return $names
}

proc snap_up {value step} {
    expr {$step * ceil($value / $step - 1e-6)}
}

proc snap_down {value step} {
    expr {$step * floor($value / $step + 1e-6)}
}

# A derivative with other table macros keeps the outline, bands and pins that
# the frame macro gives, and lays its own macros out in the same span.
if {[$db findMaster $frame_macro] eq "NULL"} { read_lef $platform_dir/lef/$frame_macro.lef }
set hold_area [master_area $hold_buffer_master]
set register_bit_area [expr {[master_area $mux_master] + [master_area $scan_flop_master]}]
proc channel_width {master {skip {}}} {
    global macro_halo hold_buffers_per_input hold_area register_bit_area channel_density site_width
    set height [microns [$master getHeight]]
    lassign [macro_pin_counts $master $skip] inputs outputs
    set cells [expr {2 * $inputs * $hold_buffers_per_input * $hold_area + $outputs * $register_bit_area}]
    set width [snap_up [expr {2 * $macro_halo + $cells / ($height * $channel_density)}] $site_width]
    puts [format "channel of %s: 2 x %d inputs x %d hold buffers x %.4f um2 + %d read bits x %.4f um2 = %.1f um2,\
        at %.0f%% over %.1f um plus 2 x %.2f um halo: %.3f um" [$master getName] $inputs $hold_buffers_per_input \
        $hold_area $outputs $register_bit_area $cells [expr {100 * $channel_density}] $height $macro_halo $width]
    return $width
}

set frame_master [$db findMaster $frame_macro]
set table_width [microns [$frame_master getWidth]]
set table_height [microns [$frame_master getHeight]]
set channel [channel_width $frame_master]

# The ingest logic stands between the stream pins and the buffer's pin edge,
# with hold buffers on the buffer's inputs.
set units [cells_by_unit]
set buffer_master [$db findMaster $buffer_macro]
set buffer_width [microns [$buffer_master getWidth]]
set buffer_height [microns [$buffer_master getHeight]]
lassign [macro_pin_counts $buffer_master] buffer_inputs buffer_outputs
set ingest_area [instance_area [unit_cells $units u_ingest]]
set front_cells [expr {$buffer_inputs * $hold_buffers_per_input * $hold_area + $ingest_area}]
set front [snap_up [expr {$macro_halo + $front_cells / ($buffer_height * $channel_density)}] $site_width]
puts [format "buffer front: %d inputs x %d hold buffers + %.1f um2 of ingest = %.1f um2, at %.0f%% over %.1f um plus halo: %.3f um" \
    $buffer_inputs $hold_buffers_per_input $ingest_area $front_cells [expr {100 * $channel_density}] $buffer_height $front]

# ZONES
set west_area [instance_area [unit_cells $units $west_units]]
set buffer_block [expr {($buffer_width + 2 * $macro_halo) * ($buffer_height + 2 * $macro_halo)}]
set west_width [expr {max(($west_area / $zone_density + $buffer_block) / $core_height, $front + $buffer_width + $macro_halo)}]
set west_width [snap_up $west_width $site_width]
set pair_width [expr {2 * $table_width + $channel}]
set tables_x [expr {$west_width + $macro_halo}]
set tables_end [expr {$tables_x + 2 * $pair_width + 2 * $macro_halo}]
set east_width [expr {$core_width - $tables_end - $macro_halo}]
set east_area [instance_area [unit_cells $units $east_units]]
puts [format "zones: west %.2f um (%.1f um2 of cells), tables %.2f to %.2f um, east %.2f um (%.1f um2 of cells, %.0f%% of its area)" \
    $west_width $west_area $tables_x $tables_end $east_width $east_area [expr {100 * $east_area / ($east_width * $core_height)}]]
if {$east_width < 0.2 * $core_width} { fail "east zone too narrow ($east_width um)" }

# BUS BANDS
set stage1 [port_registers "mbus_in*" in]
set stage2 [port_registers "mbus_out*" out]
set bus_bits [dict size $stage1]
if {$bus_bits != [dict size $stage2]} { fail "bus stages differ: $bus_bits in, [dict size $stage2] out" }
set band_width [expr {$tables_end - $tables_x}]
set band_cells [expr {$bus_bits * ([master_area $scan_flop_master] + $hold_area)}]
set band_height [snap_up [expr {$band_cells / ($band_density * $band_width)}] $row_height]
puts [format "bus bands: %d bits, %.1f um2 at %.0f%% over %.2f um: %.2f um high" \
    $bus_bits $band_cells [expr {100 * $band_density}] $band_width $band_height]

# MACROS
# Offsets are snapped so that the macro pins fall on M4 tracks (48 nm).
set track_step 0.048
set track_offset 0.012               ;# of the M4 and M5 tracks
proc place_fixed {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}

# pdngen centres the first M5 strap of each pitch on the offset, and the
# second one strap and a space later.
proc under_strap {x margin} {
    global m5_strap core_margin
    dict with m5_strap {
        set into [expr {fmod($x - $core_margin - $offset + 1000 * $pitch, $pitch)}]
        foreach centre [list 0 [expr {$width + $spacing}] $pitch] {
            if {abs($into - $centre) < $width / 2 + $margin} { return 1 }
        }
    }
    return 0
}

# The macros' supply pins stop 48 nm inside the outline, and an M5 strap
# across such an end gets no via. Each macro group moves by whole sites until
# no strap crosses a pin end.
proc strap_clear {x spans} {
    foreach {left span} $spans {
        foreach end [list [expr {$x + $left + 0.048}] [expr {$x + $left + $span - 0.048}]] {
            if {[under_strap $end 0.01]} { return 0 }
        }
    }
    return 1
}

# The bus pins' x on M5 tracks clear of the straps, spread evenly from x1 to x2
proc bus_slots {x1 x2 slots} {
    global track_step track_offset
    set free_tracks {}
    for {set x [expr {$track_offset + $track_step * ceil(($x1 - $track_offset) / $track_step)}]} {$x <= $x2} \
        {set x [expr {$x + $track_step}]} {
        if {[under_strap $x 0.036]} continue
        lappend free_tracks $x
    }
    if {[llength $free_tracks] < $slots} { fail "[llength $free_tracks] M5 tracks for $slots bus pins" }
    lmap i [lsearch -all [lrepeat $slots 0] 0] {
        lindex $free_tracks [expr {round($i * ([llength $free_tracks] - 1) / double($slots - 1))}]
    }
}

proc clear_position {x spans step} {
    for {set tries 0} {$tries < 100} {incr tries} {
        if {[strap_clear $x $spans]} { return $x }
        set x [expr {$x + $step}]
    }
    fail "no position near $x keeps the macro pins clear of the straps"
}

# Frame span
set pair_spans [list 0 $table_width [expr {$table_width + $channel}] $table_width]
set pair_x {}
set x [expr {$core_margin + $tables_x}]
foreach pair $table_windows {
    set x [clear_position $x $pair_spans $site_width]
    lappend pair_x $x
    set x [expr {$x + $pair_width + 2 * $macro_halo}]
}
set tables_x [expr {[lindex $pair_x 0] - $core_margin}]
set tables_end [expr {[lindex $pair_x end] + $pair_width - $core_margin}]

# The memory bus pins over the span, bus_clk in the middle slot
set bus_slot_count [expr {[llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] mbus_in*]] + 1}]
set bus_x [bus_slots [expr {$core_margin + $tables_x}] [expr {$core_margin + $tables_end}] $bus_slot_count]

# Table macros
# Narrower table macros spread over the frame's span, and the channels between
# facing macros take the width that they give back, less one M5 strap pitch
# for the moves that keep their supply pin ends clear of the straps.
set table_master [$db findMaster $table_macro]
set macro_width [microns [$table_master getWidth]]
set macro_height [microns [$table_master getHeight]]
set macro_x $pair_x
set macro_channel $channel
if {$table_master ne $frame_master} {
    set windows [llength $table_windows]
    set span [expr {$tables_end - $tables_x}]
    set macro_channel [snap_down [expr {($span - 2 * $windows * $macro_width - 2 * ($windows - 1) * $macro_halo
        - [dict get $m5_strap pitch]) / $windows}] $site_width]
    set needed [channel_width $table_master [tied_pins [macro_instance $table_macro [lindex $table_rails 0]/[lindex $table_windows 0 0]]]]
    if {$macro_channel < $needed} { fail [format "channel %.3f um between %s, %.3f um needed" $macro_channel $table_macro $needed] }

    # The memory bus runs over the rows on M5 from pins at the base's places.
    # Where a macro's pins lay across an M5 track and a bus wire ran within
    # two tracks of them, the router left hundreds of violations at that pin
    # edge (runs g006 and g007). Each pair moves until its pins lie between M5
    # tracks and no bus wire is within one track of its pin edges.
    set pin_depth [microns [[[lindex [$table_master getMTerms] 0] getBBox] dx]]
    proc edge_clear {west_edge east_edge} {
        global bus_x pin_depth track_step track_offset bus_pin_edge_clearance
        foreach {low high} [list [expr {$west_edge - $pin_depth}] $west_edge $east_edge [expr {$east_edge + $pin_depth}]] {
            set track [expr {$track_offset + $track_step * ceil(($low - $track_offset) / $track_step - 1e-6)}]
            if {$track <= $high + 1e-6} { return 0 }
        }
        foreach edge [list $west_edge $east_edge] {
            foreach x $bus_x {
                if {abs($x - $edge) < $bus_pin_edge_clearance} { return 0 }
            }
        }
        return 1
    }

    # The channel narrows a site at a time until both pairs find such places
    # within the span.
    set span_end [expr {$core_margin + $tables_end}]
    set placed 0
    for {set narrowed 0} {$narrowed < 100 && !$placed} {incr narrowed} {
        set channel_try [expr {$macro_channel - $narrowed * $site_width}]
        if {$channel_try < $needed} break
        set spans [list 0 $macro_width [expr {$macro_width + $channel_try}] $macro_width]
        set pair_span [expr {2 * $macro_width + $channel_try}]
        set macro_x {}
        set x [expr {$core_margin + $tables_x}]
        foreach pair $table_windows {
            while {$x + $pair_span <= $span_end} {
                set x [clear_position $x $spans $site_width]
                if {[edge_clear [expr {$x + $macro_width}] [expr {$x + $macro_width + $channel_try}]]} break
                set x [expr {$x + $site_width}]
            }
            lappend macro_x $x
            set x [expr {$x + $pair_span + 2 * $macro_halo}]
        }
        set placed [expr {[lindex $macro_x end] + $pair_span <= $span_end + 1e-6}]
    }
    if {!$placed} { fail "no channel width keeps the table macros' pin edges clear of the bus and straps" }
    set macro_channel $channel_try
    puts [format "table macros: %s at %.3f x %.3f um, pins %.3f um deep, channels %.3f um, pairs at %s um" $table_macro \
        $macro_width $macro_height $pin_depth $macro_channel [join [lmap x $macro_x { format %.3f $x }] " and "]]
}

set south_row_y [snap_up [expr {$core_margin + $band_height + $macro_halo}] $track_step]
set north_row_y [snap_down [expr {$core_margin + $core_height - $band_height - $macro_halo - $macro_height}] $track_step]

# A row turned north to south has its pins mirrored about the macro's middle,
# off the M4 tracks that the pins of an upright row sit on, so it moves up by
# the difference. The router found no access to any of them without it.
foreach row {north south} orients $table_orients {
    if {[lindex $orients 0] ni {R180 MX}} continue
    set shift [expr {fmod(2 * $track_offset - $macro_height + 1000 * $track_step, $track_step)}]
    set ${row}_row_y [expr {[set ${row}_row_y] + $shift}]
    puts [format "table rows: the %s row moves up %.3f um onto the M4 tracks" $row $shift]
}
set middle [expr {$north_row_y - $south_row_y - $macro_height - 2 * $macro_halo}]
puts [format "table rows: south at %.3f um, north at %.3f um, %.2f um of logic between them" $south_row_y $north_row_y $middle]

foreach rail $table_rails row_y [list $north_row_y $south_row_y] orients $table_orients {
    lassign $orients west_orient east_orient
    foreach pair $table_windows x $macro_x {
        lassign $pair west_window east_window
        place_fixed [macro_instance $table_macro $rail/$west_window] $x $row_y $west_orient
        place_fixed [macro_instance $table_macro $rail/$east_window] [expr {$x + $macro_width + $macro_channel}] $row_y \
            $east_orient
    }
}

# Buffer macro
set buffer_inst ""
foreach inst $macros {
    if {[[$inst getMaster] getName] eq $buffer_macro} { set buffer_inst $inst }
}
if {$buffer_inst eq ""} { fail "no $buffer_macro instance" }
set buffer_x [snap_down [expr {$core_margin + $west_width - $macro_halo - $buffer_width}] $site_width]
set buffer_x [clear_position $buffer_x [list 0 $buffer_width] -$site_width]
set buffer_y [snap_down [expr {$core_margin + ($core_height - $buffer_height) / 2}] $track_step]
place_fixed $buffer_inst $buffer_x $buffer_y R0

foreach inst $macros {
    if {[$inst getPlacementStatus] ne "FIRM"} { fail "macro [$inst getName] not placed" }
}

# TIED TABLE PINS
# Synthesis ties every table macro pin of one value to a single cell, whose net
# would run across both rows. Each macro gets a tie cell of its own, which
# placement puts beside its pins, and cell and net are held against repair.
set old_ties {}
foreach inst $macros {
    if {[[$inst getMaster] getName] ne $table_macro} continue
    set tied {}
    foreach iterm [$inst getITerms] {
        set tie [tie_driver $iterm]
        if {$tie eq ""} continue
        dict lappend tied [[$tie getMaster] getName] $iterm
        dict set old_ties [$tie getName] $tie
    }
    dict for {master iterms} $tied {
        set kind [string tolower [string range $master 3 4]]
        set name [string map {/ _ . _} [plain_name [$inst getName]]]
        set tie [odb::dbInst_create $block [$db findMaster $master] ${name}_tie$kind]
        set net [odb::dbNet_create $block ${name}_$kind]
        [signal_iterm $tie] connect $net
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        $tie setDoNotTouch 1
        $net setDoNotTouch 1
        puts "tie: [llength $iterms] pins of [plain_name [$inst getName]] on ${name}_$kind"
    }
}
foreach inst [dict values $old_ties] {
    set net [[signal_iterm $inst] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        puts "tie [$inst getName] left without loads, removed"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# REGIONS
# The bus bands and the bank select are exclusive, so that other logic keeps
# out of the bus stages and the bank select keeps whitespace for the ECO.
proc make_fence {name type x1 y1 x2 y2 insts} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts { $group addInst $inst }
    puts [format "%s %s: %.2f %.2f %.2f %.2f um, %d cells, %.1f um2" [string tolower $type] $name $x1 $y1 $x2 $y2 \
        [llength $insts] [instance_area $insts]]
}

# Bus bands
set band_x1 [expr {$core_margin + $tables_x}]
set band_x2 [expr {$core_margin + $tables_end}]
make_fence bus_stage1 EXCLUSIVE $band_x1 $core_margin $band_x2 [expr {$core_margin + $band_height}] [dict values $stage1]
make_fence bus_stage2 EXCLUSIVE $band_x1 [expr {$core_margin + $core_height - $band_height}] $band_x2 \
    [expr {$core_margin + $core_height}] [dict values $stage2]

# Bank select
set bank_cells [unit_cells $units $bank_instance]
if {![llength $bank_cells]} { fail "no cells under $bank_instance" }
set bank_side [expr {sqrt(([instance_area $bank_cells] + $bank_eco_area) / $bank_density)}]
set bank_height [snap_up $bank_side [expr {2 * $row_height}]]
set bank_width [snap_up $bank_side $site_width]
if {[llength $frozen_bank_fence]} { lassign $frozen_bank_fence bank_width bank_height }
set bank_x [snap_down [expr {$core_margin + ($tables_x + $tables_end - $bank_width) / 2}] $site_width]
set bank_y [snap_down [expr {$core_margin + ($core_height - $bank_height) / 2}] [expr {2 * $row_height}]]
make_fence bank_select EXCLUSIVE $bank_x $bank_y [expr {$bank_x + $bank_width}] [expr {$bank_y + $bank_height}] $bank_cells

# East zone
# A layout may hold the east units to their zone, east of the tables' span,
# in global placement.
if {$east_units_fenced} {
    set east_x [expr {$core_margin + $tables_end + $macro_halo}]
    make_fence east_zone INCLUSIVE $east_x $core_margin [expr {$core_margin + $core_width}] \
        [expr {$core_margin + $core_height}] [unit_cells $units $east_units]
}

# The bank mux and register of each window stay in the channel between the
# window's macros, next to their read pins. These regions are inclusive, so
# that hold buffers and address logic can join them later.
proc read_cone {macros} {
    set found {}
    set queue {}
    foreach macro $macros {
        foreach iterm [$macro getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [list [$iterm getNet] 0] }
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net depth
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || $inst in $found} continue
            if {[is_flop $inst]} {
                if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
                continue
            }
            if {$depth >= 3} continue
            lappend found $inst
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [list [$out getNet] [expr {$depth + 1}]] }
            }
        }
    }
    return $found
}

foreach rail $table_rails row_y [list $north_row_y $south_row_y] {
    foreach pair $table_windows {
        lassign $pair west_window east_window
        set west [macro_instance $table_macro $rail/$west_window]
        set east [macro_instance $table_macro $rail/$east_window]
        set x1 [expr {[microns [[$west getBBox] xMax]] + $macro_halo}]
        set x2 [expr {[microns [[$east getBBox] xMin]] - $macro_halo}]
        make_fence ${rail}_${west_window} INCLUSIVE $x1 $row_y $x2 [expr {$row_y + $macro_height}] [read_cone [list $west $east]]
    }
}

# WINDOW SUMS IN THE CHANNELS
# A layout may put each rail's window sums in its channels instead of between
# the rows, the lanes split evenly over the windows in order. Each lane's sum
# registers join the channel's region with the logic that feeds them back to
# the bank registers.
proc fan_in_logic {insts} {
    set found {}
    set seen [dict create]
    set queue {}
    foreach inst $insts {
        lappend queue [[$inst findITerm D] getNet]
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {[dict exists $seen [$inst getId]] || [is_flop $inst] || [[$inst getMaster] isBlock]} continue
        dict set seen [$inst getId] 1
        lappend found $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
        }
    }
    return $found
}

if {$window_sums_in_channels} {
    foreach rail $table_rails {
        lassign $window_sum_register register_name lane_bits
        set lanes [dict create]
        foreach inst [$block getInsts] {
            if {[regexp "^$rail/$register_name\\\[(\\d+)\\\]" [plain_name [$inst getName]] -> bit]} {
                dict lappend lanes [expr {$bit / $lane_bits}] $inst
            }
        }
        if {![dict size $lanes]} { fail "no $register_name registers under $rail" }
        set per_window [expr {int(ceil([dict size $lanes] / double([llength $table_windows])))}]
        foreach lane [lsort -integer [dict keys $lanes]] {
            set pair [lindex $table_windows [expr {$lane / $per_window}]]
            set group [$block findGroup ${rail}_[lindex $pair 0]]
            set registers [dict get $lanes $lane]
            set logic [fan_in_logic $registers]
            foreach inst [concat $registers $logic] { $group addInst $inst }
            puts [format "window sum %s lane %d: %d registers and %d cells, %.1f um2, in the channel of %s" $rail $lane \
                [llength $registers] [llength $logic] [instance_area [concat $registers $logic]] [join $pair " and "]]
        }
    }
}

# PINS
proc pin_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
        }
    }
    return $names
}

proc bus_order {names} {
    lsort -command {apply {{a b} {
        regexp {\[(\d+)\]} $a -> i
        regexp {\[(\d+)\]} $b -> j
        expr {$i - $j}
    }}} $names
}

# South and north: mbus_in[k] and mbus_out[k] share an x on M5, over the table
# rows, clear of the M5 straps so that each bit runs straight through.
set south_names [bus_order [pin_names mbus_in*]]
set north_names [bus_order [pin_names mbus_out*]]
set middle_bit [expr {[llength $south_names] / 2}]
set south_names [linsert $south_names $middle_bit bus_clk]
set slots [llength $south_names]
if {$slots != [llength $bus_x]} { fail "$slots bus pins for [llength $bus_x] slots" }
set pin_size [list 0.024 $pin_length]
for {set i 0} {$i < $slots} {incr i} {
    set x [lindex $bus_x $i]
    set name [lindex $south_names $i]
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x [expr {$pin_length / 2}]] -pin_size $pin_size
    if {$name eq "bus_clk"} continue
    set bit [expr {$i < $middle_bit ? $i : $i - 1}]
    place_pin -pin_name [lindex $north_names $bit] -layer $pin_layer_vertical \
        -location [list $x [expr {$die_height - $pin_length / 2}]] -pin_size $pin_size
}

# West and east on M4 slots
set side_pins {}
for {set y [expr {0.012 + $track_step * ceil(($core_margin - 0.012) / $track_step)}]} \
    {$y <= $core_margin + $core_height} {set y [expr {$y + $side_pin_pitch}]} {
    lappend side_pins $y
}
set taken {}
proc take_slot {want} {
    global side_pins taken
    set best -1
    foreach y $side_pins index [lsearch -all $side_pins *] {
        if {$index in $taken} continue
        if {$best < 0 || abs($y - $want) < abs([lindex $side_pins $best] - $want)} { set best $index }
    }
    if {$best < 0} { fail "west edge is out of pin slots" }
    lappend taken $best
    lindex $side_pins $best
}

# Stream, clock and reset in front of the buffer
set west_list [concat [bus_order [pin_names s_axis_tdata*]] s_axis_tvalid s_axis_tlast \
    [bus_order [pin_names s_axis_tuser*]] s_axis_tready mod_clk mod_rst_n $scan_enable]
set west_y [expr {$core_margin + ($core_height - [llength $west_list] * $side_pin_pitch) / 2}]
foreach name $west_list {
    place_pin -pin_name $name -layer $pin_layer_horizontal -location [list [expr {$pin_length / 2}] [take_slot $west_y]] \
        -pin_size [list $pin_length 0.024]
    set west_y [expr {$west_y + $side_pin_pitch}]
}

# The chains of the bus clock run along the two bands, those of mod_clk in
# even bands of the height between them, lowest chain lowest.
foreach {clock chains} $scan_chains {
    set chain_height [expr {($core_height - 2 * $band_height) / [llength $chains]}]
    foreach chain $chains index [lsearch -all $chains *] {
        if {$clock eq "bus_clk"} {
            set want [expr {$index == 0 ? $core_margin + $band_height / 2 : $core_margin + $core_height - $band_height / 2}]
        } else {
            set want [expr {$core_margin + $band_height + ($index + 0.5) * $chain_height}]
        }
        foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
            place_pin -pin_name $name -layer $pin_layer_horizontal -location [list [expr {$pin_length / 2}] [take_slot $want]] \
                -pin_size [list $pin_length 0.024]
        }
    }
}

# DAC bus
set east_list [concat [bus_order [pin_names dac_q*]] dac_frame [bus_order [pin_names dac_i*]]]
set east_pitch [expr {$core_height / [llength $east_list]}]
foreach name $east_list index [lsearch -all $east_list *] {
    set y [expr {$core_margin + ($index + 0.5) * $east_pitch}]
    set y [expr {0.012 + $track_step * round(($y - 0.012) / $track_step)}]
    place_pin -pin_name $name -layer $pin_layer_horizontal -location [list [expr {$die_width - $pin_length / 2}] $y] \
        -pin_size [list $pin_length 0.024]
}

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { fail "port [$bterm getName] has no pin" }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers

write_db $results_dir/1_floorplan.odb
