# PATHS
set root [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} { set platform_dir $::env(PLATFORM_DIR) }
set netlist_file $root/build/synth/anatase_mod.v
if {[info exists ::env(LAYOUT_NETLIST)]} { set netlist_file [file normalize $::env(LAYOUT_NETLIST)] }
set sdc_file $root/constraints/func.sdc
if {[info exists ::env(LAYOUT_SDC)]} { set sdc_file [file normalize $::env(LAYOUT_SDC)] }
set results_dir $root/build/layout
if {[info exists ::env(LAYOUT_RESULTS)]} { set results_dir [file normalize $::env(LAYOUT_RESULTS)] }
set top anatase_mod
set threads 4

# LIBRARIES
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set slow_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                       OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                       SEQ_${vt}_SS_nldm_220123.lib] {
        lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_$group
    }
}
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl
# Clock inverters stay out of the data paths. Repair had put a CKINVDCx16 on a
# scan chain, which the chain trace, written for BUF, HB and INV cells, missed.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* CKINVDC*}

# DESIGN OBJECTS
set macro_masters {fakeram7_128x64 fakeram_256x64}
set table_macro fakeram7_128x64
set frame_macro fakeram7_128x64      ;# table macro that the outline, bands and pins are sized for
set buffer_macro fakeram_256x64
set macro_clock_pins {clk rclk wclk}
set table_rails {u_shape_i u_shape_q}             ;# north row first
set table_windows {{u_w0b0 u_w0b1} {u_w1b0 u_w1b1}} ;# facing pairs, west to east
set table_orients {{MY R0} {MY R0}}                  ;# west and east macro of each pair, north row first
set bank_instance u_bank
set west_units {u_ingest u_config u_ebuf u_split}
set east_units {u_skew u_iqcomp}
set east_units_fenced 0
set async_inputs {mod_rst_n}
set scan_enable scan_en
set clock_gate_master ICGx1_ASAP7_75t_R

# FLOORPLAN
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set target_utilization 0.50
set utilization_tolerance 0.02
set aspect_ratio 2.0                 ;# width over height
set aspect_tolerance 0.1
set frozen_core {204.174 102.060}     ;# core width and height in um, fixed at RTL freeze (commit 7b45ba0)
set core_margin 2.16                 ;# die edge to core, keeps pins clear of the straps
set macro_halo 1.08
set bus_pin_edge_clearance 0.05      ;# bus wire to a table macro's pin edge, where the frame macro differs
set channel_density 0.55
set hold_buffers_per_input 5
set hold_buffer_master BUFx2_ASAP7_75t_R
set mux_master AO22x1_ASAP7_75t_R
set scan_flop_master SDFHx1_ASAP7_75t_R
set band_density 0.55
set bank_eco_area 30.0               ;# um2 kept free for the bank swap ECO
set bank_density 0.35
set window_sums_in_channels 0
set window_sum_register {total 17}   ;# each rail's sum register and its bits per lane
set frozen_bank_fence {}              ;# width and height in um where a derivative keeps another layout's fence
set zone_density 0.50

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_length 0.5
set side_pin_pitch 0.48
set west_pins {s_axis_* mod_clk mod_rst_n scan_*}
set east_pins {dac_*}
set south_pins {mbus_in* bus_clk}
set north_pins {mbus_out*}

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 20

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
# Global routing holds back more of the lower layers, where the detailed
# router loses tracks to cell pins and to the macro pins at the channel mouths.
set layer_adjustments {M2 0.3 M3 0.2 M4 0.2 M5 0.15 M6 0.1 M7 0.1}

# POWER GRID
set power_net VDD
set ground_net VSS
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}  ;# two feeds across every 7 um channel
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.544 pitch 21.6 offset 2.0}
set m8_strap {width 1.6 spacing 1.6 pitch 21.6 offset 4.0}
set m9_strap {width 1.6 spacing 1.6 pitch 21.6 offset 4.0}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# PLACEMENT
set place_density 0.62
set place_setup_margin 80            ;# ps kept for the clock tree and the routes
set port_buffer_master BUFx3_ASAP7_75t_R

# SCAN
set scan_chains {
    mod_clk {0 1 2 3 4 5 6 7}
    bus_clk {8 9}
}

# FLOORPLAN CHECK
# Entries of the outline listing that must equal a reference layout's
set outline_reference_keys {units die {pin *} {macro *}}

# REPORT
set report_paths 20
set slvt_limit 0.28

# SPARE CELLS
# None unless a layout's settings name groups (the base's flow/spares.tcl)
set spare_groups {}
set spare_grid {}
set spare_clock mod_clk
set spare_grid_margin 3.0

# DERIVATIVE
# A derivative layout names the files of the settings it changes, read in turn.
if {[info exists ::env(LAYOUT_SETTINGS)]} {
    foreach file $::env(LAYOUT_SETTINGS) { source [file normalize $file] }
}

# MACRO VIEWS
set macro_lefs [lmap macro $macro_masters { string cat $platform_dir/lef/$macro.lef }]
foreach macro $macro_masters { lappend slow_libs $platform_dir/lib/NLDM/$macro.lib }

# A derivative's extra SDC files follow the mode's own in every stage and check.
set sdc_extra {}
if {[info exists ::env(LAYOUT_SDC_EXTRA)]} {
    set sdc_extra [lmap file $::env(LAYOUT_SDC_EXTRA) { file normalize $file }]
}
