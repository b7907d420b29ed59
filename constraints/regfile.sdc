# DERATES

# The register files have a typical view only, as the SRAMs have, so their
# delays get 10% instead of 5%. The derivative reads this after its mode's SDC.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile*]
