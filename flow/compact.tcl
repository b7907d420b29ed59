# FLOORPLAN
set target_utilization 0.65
set frozen_core {178.848 89.640}     ;# core width and height in um at 65%, from the netlist of commit 7b45ba0

# POWER GRID
# Five M8 pairs over the 89.64 um core, so that each bus band has a pair over
# it. At the base's 21.6 um pitch only four fit, and the north band drew its
# current 18 um along M7 to the nearest one.
set m8_strap {width 1.6 spacing 1.6 pitch 20.7 offset 1.0}
