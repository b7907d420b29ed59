include = "signoff/anatase_mod.limits.toml"
name = "anatase_mod-metal"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/anatase_mod.v"
def = "build/metal/layout/6_final.def"
gds = "build/metal/layout/6_final.gds"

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
reason = "scan chains are stitched by location after global placement, and the base's spare registers join them there; the RTL holds the scan ports with the outputs tied low"

[[crossing]]
scheme = "synchroniser"
from = ["mod_rst_n"]
reason = "asynchronous reset pin, taken into mod_clk through a two-flop synchronizer"

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# The change is made of the base's spare cells and new wires alone. Every cell
# keeps its master, place and orientation, fill and taps included, and M8, M9
# and the vias to them carry only the power grid as in the base.
[frozen]
start = "build/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]
reason = "metal-only revision: the roll-off change is wired from the base's spare cells, and the two registers of the old swap pipeline stay on their leaves and chains with D tied low"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
