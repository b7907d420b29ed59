lassign $argv out_dir skew_taps vt_list threads
if {$out_dir eq "" || ![string is integer -strict $skew_taps] || $vt_list eq ""
        || ![string is integer -strict $threads]} {
    puts stderr "usage: gatesyn tools/synth.tcl OUT_DIR SKEW_TAPS \"LVT RVT ...\" THREADS"
    exit 2
}
file mkdir $out_dir

set_thread_count $threads

# DESIGN FILES
# A derivative names its own file list and macros in SYNTH_DESIGN.
set design_file design.json
if {[info exists ::env(SYNTH_DESIGN)] && $::env(SYNTH_DESIGN) ne ""} { set design_file $::env(SYNTH_DESIGN) }
set design [open $design_file]
set json [read $design]
close $design
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $json -> file_list]} {
    puts stderr "$design_file lists no files"
    exit 1
}
set sources [regexp -all -inline {[^\s",]+} $file_list]
if {![regexp {"macros"\s*:\s*\[([^\]]*)\]} $json -> macro_list]} {
    puts stderr "$design_file lists no macros"
    exit 1
}
set macro_masters [regexp -all -inline {[^\s",]+} $macro_list]

# LIBRARIES

# The first file sets the time unit (ps), so the macros' views in ns come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $vt_list {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty [lmap macro $macro_masters { string cat $lib_dir/$macro.lib }]

# Cells barred
# Every flop must have a scan twin (DFFHQNx1-3 become SDFHx1-3 after the
# floorplan), so flops with a Q pin, a set or clear, a falling edge and latches
# are barred. Scan flops come only from the layout. The platform's own bars on
# the weakest sizes stay, as the layout keeps them too.
# FAx1 is barred because its weak outputs made the carry-save trees of the skew
# FIR miss mod_clk by 184 ps after placement (p002), against 128 ps without it
# (p003).
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQNx1_* DHLx* DLLx*
    SDFH* SDFL* FAx1_*
}

# Spare masters only
# With SYNTH_ONLY_MASTERS set, every other cell is barred, so that the changed
# cones can be counted against the spare cells of the base. A scan master in
# the list is mapped as its non-scan twin. The macros and the clock gate stay
# free because the RTL instantiates them.
if {[info exists ::env(SYNTH_ONLY_MASTERS)] && [llength $::env(SYNTH_ONLY_MASTERS)] > 0} {
    set free_cells [concat $macro_masters ICGx1_ASAP7_75t_R]
    foreach master $::env(SYNTH_ONLY_MASTERS) {
        lappend free_cells [regsub {^SDFH} $master DFFHQN]
    }
    set_dont_use *
    unset_dont_use $free_cells
}

# Each scan output gets a tie cell of its own, which the layout replaces by
# the chain's last flop.
set_tie_cells -per_port

# DESIGN

read_rtl -top anatase_mod -parameter SKEW_TAPS=$skew_taps $sources

# Registers keep their names and are neither joined nor dropped, so the
# register-by-register check of the netlist against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS

read_sdc -read_dir /opt/signoff constraints/func.sdc

# Port budgets count from the mean clock arrival at the port registers, so the
# tree's depth must not be charged to the ports as gatesyn does by default.
set_clock_latency 0 [all_clocks]

# SYNTHESIS

# The estimate aims at 85% of the period, because placement loses slack against
# it on the wide fan-outs of the FIR and the matrix, which the layout buffers.
set_layout_estimate -figures {aim 0.85}
synthesize -stages $out_dir/stages

# REPORTS

# gatesyn prints its reports, so make keeps the log and the section lines
# below let scripts/netlist_figures find them.
puts "SECTION results"
report_results
puts "SECTION cells"
report_cell_usage -flat
puts "SECTION estimate"
report_estimate -path_count 4
set clock_outputs {
    mod_clk {s_axis_tready dac_*}
    bus_clk {mbus_out*}
}
dict for {clock outputs} $clock_outputs {
    set ends [concat [all_registers -clock $clock -data_pins] [get_ports $outputs]]
    puts "SECTION paths $clock"
    report_checks -path_delay max -to $ends -path_count 5
}
puts "SECTION end"

write_netlist $out_dir/anatase_mod.v
