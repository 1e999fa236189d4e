# Sign-off configuration of drumlin_rast; the limits file is the specification's.
include = ["signoff/drumlin_rast.limits.toml", "flow/bumps.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/1_2_yosys.v"
odb = "build/flow/final/final.odb"
gds = "build/flow/final/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

# The kit's models OR a write into the old word; ours write plainly.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
