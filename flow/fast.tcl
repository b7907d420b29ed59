# FLOORPLAN
# The speed grade keeps the base's die, pins and macros. Its netlist is larger,
# so the core is no longer sized from it.
