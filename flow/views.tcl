source [file join [file dirname [info script]] config.tcl]
source $root/flow/common.tcl
source $root/flow/config_route.tcl
source $root/flow/route_common.tcl
set_thread_count $threads

# ONE CORNER
# Each Liberty view is written in a session with its corner alone, because
# with several corners loaded every view took the slow clock-to-output.
set view_corner $::env(VIEW_CORNER)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [corner_libraries $view_corner] { read_liberty $lib }
read_db $results_dir/6_final.odb
read_built_constraints
set_layout_rc
read_spef $results_dir/6_final.spef

# VIEWS
set views_dir $results_dir/views
file mkdir $views_dir
write_timing_model -library_name anatase_mod_$view_corner -cell_name $top $views_dir/${top}_$view_corner.lib
if {$view_corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
}
