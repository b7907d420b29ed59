# CLOCKS

# mod_clk is rounded down from 1/1.125 GHz so that the block runs at least at the
# target rate. The speed grade sets its own period in ps as MOD_PERIOD, in the
# environment of the flow and in the sign-off mode's variables.
set mod_period 888.8
if {[info exists ::env(MOD_PERIOD)] && $::env(MOD_PERIOD) ne ""} {
    set mod_period $::env(MOD_PERIOD)
}
set bus_period 1000.0

create_clock -name mod_clk -period $mod_period [get_ports mod_clk]
create_clock -name bus_clk -period $bus_period [get_ports bus_clk]

set_clock_uncertainty -setup 27 [get_clocks mod_clk]
set_clock_uncertainty -setup 25 [get_clocks bus_clk]
set_clock_uncertainty -hold 8 [get_clocks {mod_clk bus_clk}]

# TEST MODE

# Function mode holds scan_en low. A flow that must time the shift paths and the
# gated registers with the test enable open sets SCAN_EN_FREE to 1 and skips this.
if {!([info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE))} {
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their delays get 10% instead of 5%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# PORT BUDGETS

source /opt/signoff/sdc.tcl

set mod_edge [at_mean_arrival mod_clk]
set bus_edge [at_mean_arrival bus_clk]

# Framer stream
set stream_in [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser*}]
set_input_delay {*}$mod_edge -max 400 $stream_in
set_input_delay {*}$mod_edge -min 0 $stream_in
set_output_delay {*}$mod_edge -max 400 [get_ports s_axis_tready]
set_output_delay {*}$mod_edge -min 0 [get_ports s_axis_tready]

# DAC bus
set_output_delay {*}$mod_edge -max 356 [get_ports {dac_i* dac_q* dac_frame}]
set_output_delay {*}$mod_edge -min 0 [get_ports {dac_i* dac_q* dac_frame}]

# Memory bus
set_input_delay {*}$bus_edge -max 500 [get_ports mbus_in*]
set_input_delay {*}$bus_edge -min 0 [get_ports mbus_in*]
set_output_delay {*}$bus_edge -max 500 [get_ports mbus_out*]
set_output_delay {*}$bus_edge -min 0 [get_ports mbus_out*]

# Scan ports at 40% of the chain's period
set mod_scan_in {}
set mod_scan_out {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend mod_scan_in "scan_in\[$chain\]"
    lappend mod_scan_out "scan_out\[$chain\]"
}
set bus_scan_in {scan_in[8] scan_in[9]}
set bus_scan_out {scan_out[8] scan_out[9]}

set mod_test [expr {0.4 * $mod_period}]
set bus_test [expr {0.4 * $bus_period}]

set_input_delay {*}$mod_edge -max $mod_test [get_ports $mod_scan_in]
set_input_delay {*}$mod_edge -min 0 [get_ports $mod_scan_in]
set_output_delay {*}$mod_edge -max $mod_test [get_ports $mod_scan_out]
set_output_delay {*}$mod_edge -min 0 [get_ports $mod_scan_out]
set_input_delay {*}$bus_edge -max $bus_test [get_ports $bus_scan_in]
set_input_delay {*}$bus_edge -min 0 [get_ports $bus_scan_in]
set_output_delay {*}$bus_edge -max $bus_test [get_ports $bus_scan_out]
set_output_delay {*}$bus_edge -min 0 [get_ports $bus_scan_out]

# scan_en reaches the chains of both clocks
set_input_delay {*}$mod_edge -max $mod_test [get_ports scan_en]
set_input_delay {*}$mod_edge -min 0 [get_ports scan_en]
set_input_delay {*}$bus_edge -max $bus_test -add_delay [get_ports scan_en]
set_input_delay {*}$bus_edge -min 0 -add_delay [get_ports scan_en]

# RESET

# mod_rst_n is asynchronous at the pin and only enters the two-flop synchronizer.
# Its setup is bounded to one mod_clk period and hold is not checked, because the
# synchronizer resolves a change that meets the clock edge.
set_max_delay -ignore_clock_latency $mod_period -from [get_ports mod_rst_n]
set_false_path -hold -from [get_ports mod_rst_n]

# TEST ENABLE IN THE LAYOUT

# The layout stages leave scan_en free. Its input delay is then given against
# both clocks, and each budget also reaches the other clock's flops, where the
# timer pairs the two asynchronous clocks at their worst alignment. Each chain
# takes scan_en against its own clock only, so the cross pairs are cut.
if {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)} {
    set_false_path -from [get_clocks bus_clk] -through [get_ports scan_en] -to [get_clocks mod_clk]
    set_false_path -from [get_clocks mod_clk] -through [get_ports scan_en] -to [get_clocks bus_clk]
}
