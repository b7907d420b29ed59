# POWER GRID
# M7 pairs at half the base's pitch. The table macros draw 1.34 mW each at
# 800 ps, and with M7 every 21.6 um the current of the worst one ran up to
# 9 um along M6 to reach M7 (2.03% of static drop on VDD).
set m7_strap {width 0.544 spacing 0.544 pitch 10.8 offset 2.0}

# POWER RECOVERY
# The skew FIR's first stage launches from the alignment registers, which the
# tree clocked about 12 ps after the mean of the lanes' first sums (run f002);
# they move up the tree before the repair. Setup repair on the global routes
# changes the cells of failing paths alone, where release 1.2 resized about
# 20,000 cells for one endpoint 8.9 ps short, and slack beyond the aim goes
# back to power on the workload's activity after the tree and on the routes.
set clock_launch_ahead {u_align.q_out* u_skew.g_lane*.held\[0\]*}
set global_route_repair_scope failing
set power_recovery 1

# HOLD
# Sign-off read hold at FF on the scan input of chain 8 (scan_in[8] into
# u_mbus.stage1[5]) 3.0 ps below the flow on the first recovered layout (4.5
# against 7.5 ps), under release 1.2's 4.6 ps. A margin of 8 ps keeps it above;
# on the same placement it cost 36 more hold buffers and 0.02 mW (run w009).
set hold_margin 8
