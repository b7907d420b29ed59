source [file join [file dirname [info script]] config.tcl]
source $root/flow/common.tcl
source $root/flow/config_route.tcl
source $root/flow/route_common.tcl
set_thread_count $threads

# ONE CORNER
# The SDC procedures pick the reference pins against every corner loaded, and
# the pick differs between corners, so each corner is read alone. The pins
# also follow the parasitics, which are read ahead of the SDC. The layout
# comes from the DEF, because the open timer can't read the router's
# database.
set corner $::env(HANDOFF_CORNER)
foreach lib [corner_libraries $corner] { read_liberty $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $results_dir/6_final.def
read_spef $results_dir/6_final.spef

# MODE CONSTRAINTS
# SCAN_EN_FREE stays unset, so that case analysis holds scan_en as in sign-off.
set mode $::env(HANDOFF_MODE)
set mode_sdc [file normalize $::env(HANDOFF_SDC)]
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
tee -variable text [list read_sdc $mode_sdc]
set misses [regexp -all -inline -line {^.*not found.*$} $text]
if {[llength $misses]} {
    foreach line $misses { puts "unmatched: $line" }
    fail "[llength $misses] constraints in [file tail $mode_sdc] match nothing"
}
set_propagated_clock [all_clocks]

# WRITTEN SDC
set output_dir [file normalize $::env(HANDOFF_SDC_DIR)]
file mkdir $output_dir
write_sdc -no_timestamp $output_dir/${top}_${mode}_$corner.sdc
