# POWER GRID
# M7 pairs at half the base's pitch. The table macros draw 1.34 mW each at
# 800 ps, and with M7 every 21.6 um the current of the worst one ran up to
# 9 um along M6 to reach M7 (2.03% of static drop on VDD).
set m7_strap {width 0.544 spacing 0.544 pitch 10.8 offset 2.0}
