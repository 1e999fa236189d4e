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

# Scan chains are stitched after placement. The RTL declares the scan ports,
# with scan_out tied low, so the layout rewires them.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched into the placed design; the RTL ties scan_out low and leaves scan_in unread"

# Clock-domain crossings between ring_clk and clk
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset asserts at any time and is released through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.transfer_req*", "u_config_ring.transfer_ack*", "u_config_ring.reload_req*", "u_config_ring.status_req*", "u_config_ring.u_status_req_sync.q*"]
reason = "level signals of the two four-phase handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.transfer_data*", "u_config_ring.status_data*"]
reason = "held words: the core loads the configuration in the cycle that the synchronized request first rises, and the ring loads status while the synchronized status request is high"
