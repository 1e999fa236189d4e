# Sign-off configuration of drumlin_rast as the tree builds it;
# the limits file is the specification's.
include = ["signoff/drumlin_rast.limits.toml", "flow/bumps.toml"]
design = "design.json"

# Release 2.0 outline, fixed at its RTL freeze from 56% utilization
# (doc/plan.rst, Release 2.0): die 255.96 x 170.64 um. It is below the
# specification's 45,800 um2 and replaces it as the die goal.
[[goal]]
figure = "die_area_um2"
max = 43677.1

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

# Ring updates that meet a transfer still in its handshake, which the
# locked bench never sends, so that mutant 29 of the draw is caught
[[extra_bench]]
top = "ring_transfer_tb"
files = ["tests/ring_transfer_tb.sv"]

# The three repairs of release 2.0 at the ports: a tile keeps its thresholds
# for its whole sweep, back-to-back tiles leave every 1,024 cycles, and the
# core takes no configuration from a ring that is still in reset. With no
# plusarg the bench runs all four of its tests.
[[extra_bench]]
top = "release_repair_tb"
files = ["tests/release_repair_tb.sv"]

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

# In shift mode the reset pins still reach only their synchronizers, which
# stay out of the chains, and test_mode releases the synchronizers' outputs.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_ring_reset.stage1", "u_ring_reset.stage2"]
modes = ["shift"]
reason = "in shift each reset pin reaches only its own two-flop synchronizer, outside the scan chains, whose output test_mode releases"

# The ring's synchronized reset also clears a reset synchronizer on clk,
# which keeps the core from answering the ring's handshakes while the ring is
# in reset.
[[crossing]]
scheme = "reset"
from = ["u_ring_reset.stage2"]
to = ["u_ring_reset_core.stage1", "u_ring_reset_core.stage2"]
reason = "the ring's reset asserts into the core at once and is released through a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.transfer_req*", "u_config_ring.transfer_ack*", "u_config_ring.reload_req*", "u_config_ring.status_req*", "u_config_ring.u_status_req_sync.q*"]
reason = "level signals of the two four-phase handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.transfer_data*", "u_config_ring.status_data*"]
reason = "held words: the core loads the configuration in the cycle that the synchronized request first rises, and the ring loads status while the synchronized status request is high"

# Bits 127:82 of an edge record are reserved and ignored.
[[allow]]
what = "unread_input"
names = [
  "edge_data[82]", "edge_data[83]", "edge_data[84]", "edge_data[85]",
  "edge_data[86]", "edge_data[87]", "edge_data[88]", "edge_data[89]",
  "edge_data[90]", "edge_data[91]", "edge_data[92]", "edge_data[93]",
  "edge_data[94]", "edge_data[95]", "edge_data[96]", "edge_data[97]",
  "edge_data[98]", "edge_data[99]", "edge_data[100]", "edge_data[101]",
  "edge_data[102]", "edge_data[103]", "edge_data[104]", "edge_data[105]",
  "edge_data[106]", "edge_data[107]", "edge_data[108]", "edge_data[109]",
  "edge_data[110]", "edge_data[111]", "edge_data[112]", "edge_data[113]",
  "edge_data[114]", "edge_data[115]", "edge_data[116]", "edge_data[117]",
  "edge_data[118]", "edge_data[119]", "edge_data[120]", "edge_data[121]",
  "edge_data[122]", "edge_data[123]", "edge_data[124]", "edge_data[125]",
  "edge_data[126]", "edge_data[127]"
]
reason = "reserved bits of the edge record, which the specification says are ignored"

# Hand-off views that make views writes from the final database
[[rebuilt]]
committed = "views/drumlin_rast.lef"
built = "build/flow/views/drumlin_rast.lef"

[[rebuilt]]
committed = "views/drumlin_rast_*.lib"
built = "build/flow/views/drumlin_rast_*.lib"

# Faults for the project's own checks, each in a built or committed file

[[fault]]
name = "view_arc_dropped"
build = '''sed -i '/pin("gray_valid")/,/^    }/{/timing()/,/^      }/d}' views/drumlin_rast_SS.lib'''
command = "make check-views OWN_VIEWS=views"
says = "FAIL views_SS: gray_valid has no arc"

[[fault]]
name = "slvt_over_share"
build = "env BREAK_FROM=build/flow/final/final.odb BREAK_FAULT=slvt BREAK_TO=build/flow/final/final.odb openroad -no_init -no_splash -exit -threads 4 flow/break_database.tcl"
command = "make check-slvt OWN_DB=build/flow/final/final.odb"
says = "FAIL slvt_share: above 28%"
needs = ["build/flow/final/final.odb"]

[[fault]]
name = "scan_chain_skips_flop"
build = "env BREAK_FROM=build/flow/final/final.odb BREAK_FAULT=chain BREAK_TO=build/flow/final/final.odb BREAK_CHAINS=build/flow/cts/chains.txt openroad -no_init -no_splash -exit -threads 4 flow/break_database.tcl"
command = "make check-scan-shift OWN_DIR=build/own/drumlin_rast OWN_DB=build/flow/final/final.odb SCAN_CHAINS=build/flow/cts/chains.txt"
says = "FAIL chain 5 "
needs = ["build/flow/final/final.odb", "build/flow/cts/chains.txt"]
release = true

# The core reset synchronizer never sees rst_n.
[[fault]]
name = "core_reset_unconnected"
build = '''sed -i "s/[.]RESETN(rst_n)/.RESETN(1'b1)/" build/flow/synth/1_2_yosys.v'''
command = "make check-reset-x OWN_DIR=build/own/drumlin_rast SYNTH_NETLIST=build/flow/synth/1_2_yosys.v"
says = "unknown edge_ready"
needs = ["build/flow/synth/1_2_yosys.v"]
release = true

# A hand-written report with VDD at 3.26% at 1.25 times the power stands in
# for the passing one.
[[fault]]
name = "ir_over_margin"
build = "cp tests/cases/ir_report_fail.json tests/cases/ir_report_pass.json"
command = "make check-ir SIGNOFF_REPORT=tests/cases/ir_report_pass.json"
says = "FAIL ir_margin"

# One tile buffer macro of the final netlist reads bit 45 of word 90 as 1.
# Memory BIST, started and read through the ring, must flag that macro alone.
[[fault]]
name = "bist_stuck_bit"
build = "python3 flow/bist_netlist.py --netlist build/flow/final/final.v --stuck 6 --plant-to build/flow/final/final.v"
command = "make check-bist OWN_DIR=build/own/drumlin_rast BIST_NETLIST=build/flow/final/final.v"
says = "FAIL bist_netlist: 1 of 10 macros fails: macro 6 g_bank"
needs = ["build/flow/final/final.v"]
