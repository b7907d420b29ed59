# DESIGN OBJECTS
# The table macros are two-port register files. Each window's pair faces
# across its channel as in the base, and the south row is turned north to
# south so that both rows' read data lie towards the logic between them.
set macro_masters {fakeregfile_128x64 fakeram_256x64}
set table_macro fakeregfile_128x64
set table_orients {{MY R0} {R180 MX}}

# FLOORPLAN
# The derivative takes the base's place on the chip, so the core stays the
# base's. The register files are 642 um2 smaller than the SRAMs, which leaves
# the core at about 47% rather than 50%.
set target_utilization 0.47

# The bank select keeps the base's fence. Its cells come out 0.2 um2 smaller
# here, which would narrow the fence by one site.
set frozen_bank_fence {9.504 9.720}

# With the window sums between the rows, global routing overflowed where that
# space opens into the east zone (run g003). Each rail's sums stand in its
# channels instead, two lanes in each.
set window_sums_in_channels 1

# With the sums in the channels, the space between the rows still overflowed
# by one track at two gcells (run g005). The skew FIR filled 810 of its 1,050
# um2 of cells there, from the east zone next to it, so the east units are
# held to their zone.
set east_units_fenced 1

# FLOORPLAN CHECK
set outline_reference_keys {units die {pin *} {macro u_ebuf*} {region bus_stage*} {region bank_select}}

# CLOCK TREE
# With sixteen table gates and the buffer's clock buffer hooked up the tree,
# the trunks that take them read up to 86.6 ps at SS once routed where the
# placement estimate had allowed 80 ps (run g010). A hook stops below 65 ps.
set macro_hook_slew 65

# ROUTING
set port_budgets_on_routes 1
