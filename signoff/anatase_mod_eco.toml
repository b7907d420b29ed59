include = "signoff/anatase_mod.limits.toml"
name = "anatase_mod-eco"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/anatase_mod.v"
def = "build/eco/layout/6_final.def"
gds = "build/eco/layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement and the ECO's registers join them in the layout; the RTL holds the scan ports with the outputs tied low"

[[crossing]]
scheme = "synchroniser"
from = ["mod_rst_n"]
reason = "asynchronous reset pin, taken into mod_clk through a two-flop synchronizer"

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# The ECO starts from the routed base database. Ports, pins, outline and the
# clock tree stay as they were, and M8, M9 and the vias to them carry only the
# power grid.
[frozen]
start = "build/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = [
    "u_bank.swap_commit$_SDFF_PP0_",
    "u_config.swap_armed$_SDFFE_PP0P_",
    "u_ebuf.commit_address*",
    "u_ebuf.commit_written$_SDFFE_PP0P_",
    "u_ebuf.word_commit$_SDFF_PP0_",
    "u_ingest.commit_tagged$_SDFF_PP0_",
    "u_ingest.hold_commit$_SDFFE_PP0P_",
    "u_config.swap_command$_SDFF_PP0_",
    "u_config.swap_request$_SDFF_PP0_",
]
reason = "the ECO's 14 new registers join existing mod_clk leaf nets, which are rerouted, and the two registers of the old swap pipeline leave the tree; no clock buffer or clock gate is added, moved or removed"

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_resized"
max = 200

[[goal]]
figure = "cells_moved"
max = 500
