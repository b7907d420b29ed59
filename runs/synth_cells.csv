skew_taps,cells,area_um2,scan_area_um2,commit
8,43655,6254.9,6650.3,1bee354+changes
4,32521,4657.4,5009.8,65fba9e+changes
5,35115,5076.3,5442.3,65fba9e+changes
6,37658,5403.7,5773.1,65fba9e+changes
7,40757,5815.1,6198.1,65fba9e+changes
8,43655,6254.9,6650.3,65fba9e+changes
8,44218,6398.0,6827.8,77ca497+changes
