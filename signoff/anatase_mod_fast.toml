include = "signoff/anatase_mod_fast.limits.toml"
name = "anatase_mod_fast"
design = "build/fast/design.json"

# The grade's own netlist and layout by default. Other runs under the fast
# limits name theirs with -D: the base layout's timing (-D def=... -D synth=...)
# and the early power and drop on the placed grade (-D def=...).
[vars]
synth = "build/fast/synth/anatase_mod.v"
def = "build/fast/layout/6_final.def"
gds = "build/fast/layout/6_final.gds"

[files]
synth = "$synth"
def = "$def"
gds = "$gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { MOD_PERIOD = "800" }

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
reason = "scan chains are stitched by location after global placement; the RTL holds the scan ports with the outputs tied low"

[[crossing]]
scheme = "synchroniser"
from = ["mod_rst_n"]
reason = "asynchronous reset pin, taken into mod_clk through a two-flop synchronizer"

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
