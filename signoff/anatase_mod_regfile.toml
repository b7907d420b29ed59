include = "signoff/anatase_mod_regfile.limits.toml"
name = "anatase_mod_regfile"
design = "design_regfile.json"

# The derivative's own netlist and layout by default. The early power and
# drop on the placed derivative name its DEF with -D def=...
[vars]
def = "build/regfile/layout/6_final.def"

[files]
synth = "build/regfile/synth/anatase_mod.v"
def = "$def"
gds = "build/regfile/layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/regfile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/regfile.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement; the RTL holds the scan ports with the outputs tied low"

[[crossing]]
scheme = "synchroniser"
from = ["mod_rst_n"]
reason = "asynchronous reset pin, taken into mod_clk through a two-flop synchronizer"

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
