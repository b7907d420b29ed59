# CORNERS
set corners {slow SS fast FF}
set typical_process TT
set rcx_rules $platform_dir/rcx_patterns.rules

# CLOCK TREE
set clock_wire_layer M5              ;# clock estimates by M5, not the platform's 51 ohm/um
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_sink_slew 45               ;# ps at SS, aim of the tree at register clock pins
set clock_cluster_size 20
set clock_cluster_diameter 30        ;# um
set table_gate_master ICGx5_ASAP7_75t_L
set macro_clock_buffer BUFx12_ASAP7_75t_L
set macro_clock_lead 60              ;# ps at SS, macro clock pins ahead of the flops' mean
set macro_hook_slew Inf              ;# ps at SS, placement estimate, at a table gate's clock input

# CLOCK CHECK
set clock_slew_limits {SS 77 TT 60 FF 60}  ;# ps, setup budget at SS and hold budget at FF (plan, Clock trees)
set port_skew_share 0.05             ;# of the period, or the floor if that is larger
set port_skew_floor 30               ;# ps

# LAUNCH AHEAD OF CAPTURE
# Pairs of instance patterns, launch registers and the registers they feed. A
# launch register that the tree clocks later than the capture registers' mean
# moves up the tree (flow/cts.tcl). None in the base.
set clock_launch_ahead {}
set clock_launch_levels 2             ;# most buffers that a launch register moves up

# REPAIR AFTER THE TREE
# The hold margin covers the difference between the flow's extraction at FF
# and sign-off's: release 1.2's speed grade read 7.0 ps on bus_clk in the
# flow's final stage and 4.6 ps in sign-off, 2.4 ps less.
set setup_margin 0
set hold_margin 5
set hold_buffer_percent 20

# Port budgets taken again on the global routes' parasitics before repair,
# where the register nearest the mean clock arrival is picked with wires. The
# base, released before, takes them on the tree's placement estimate.
set port_budgets_on_routes 0

# Setup repair on the global routes: all (size every cell for slack and area)
# or failing (change the cells of failing paths alone).
set global_route_repair_scope all
# Power recovery after the tree and on the global routes: slack beyond the
# setup margin goes back to power, priced on the workload's activity, before
# hold repair. Off in the base.
set power_recovery 0

# DETAILED ROUTE
set route_threads 8
set route_iterations 64

# FILL
# Decaps first, plain fillers for the gaps left. One set in each threshold flavour,
# since a gap takes the implant of its neighbours.
set fill_masters {}
foreach vt {R L SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_masters ${size}_ASAP7_75t_$vt }
}

# LAYOUT TOOL OPTIONS
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source [file normalize $::env(LAYOUT_HOOKS)]
}

# DERIVATIVE
if {[info exists ::env(LAYOUT_SETTINGS)]} {
    foreach file $::env(LAYOUT_SETTINGS) { source [file normalize $file] }
}
