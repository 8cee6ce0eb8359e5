include = "signoff/demapper.limits.toml"
design = "design.json"

# base is the routed layout that the ECO starts from
[vars]
netlist = "build/synth/demapper.v"
layout = "build/eco/final/demapper.def"
stream = "build/eco/final/demapper.gds"
base = "build/pnr/final/demapper.def"

[files]
synth = "$netlist"
def = "$layout"
gds = "$stream"

[[mode]]
name = "func_eco"
sdc = ["constraints/func_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# west: four FlexO instance buses, 50% of the line period
[[timing.port]]
name = ["rx_*"]
modes = ["func_eco"]
input_ns = [0.0, 0.466]

# south: 66b block bus, 55% of the line period
[[timing.port]]
name = ["pcs_*"]
modes = ["func_eco"]
output_ns = [0.0, 0.512]

# any other functional port is held to the data buses' budgets
[[timing.port]]
name = ["*"]
modes = ["func_eco"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 55.0]

# the shipped model of this macro has other ports
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# crossings between line_clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge"]
reason = "request and acknowledge toggles of the counter snapshot handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_line_reset.retime2"]
to = ["u_ring_node.u_line_reset_sync.meta"]
reason = "line-domain reset state, read as a status bit in the ring domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.snapshot"]
to = ["u_ring_node.shadow"]
reason = "snapshot held on the line side from its capture until the next request; the shadow loads it only on a synchronized acknowledge"

# reset pins
[[crossing]]
scheme = "reset"
from = ["line_rst_n"]
to = ["u_line_reset.stage1", "u_line_reset.stage2"]
modes = ["func_eco"]
reason = "asynchronous assertion, release through the two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1", "u_ring_reset.stage2"]
modes = ["func_eco"]
reason = "asynchronous assertion, release through the two-stage reset synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into chains after placement"

# Power from the workload's steady traffic. The feed points stand for the
# chip's supply bumps, 50 um apart, each on the nearest M9 strap of its net.
[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
sources.VDD = [["M9", 19.98, 14.4], ["M9", 73.98, 14.4], ["M9", 127.98, 14.4], ["M9", 171.18, 14.4], ["M9", 19.98, 64.4], ["M9", 73.98, 64.4], ["M9", 127.98, 64.4], ["M9", 171.18, 64.4], ["M9", 19.98, 114.4], ["M9", 73.98, 114.4], ["M9", 127.98, 114.4], ["M9", 171.18, 114.4]]
sources.VSS = [["M9", 25.38, 14.4], ["M9", 79.38, 14.4], ["M9", 122.58, 14.4], ["M9", 176.58, 14.4], ["M9", 25.38, 64.4], ["M9", 79.38, 64.4], ["M9", 122.58, 64.4], ["M9", 176.58, 64.4], ["M9", 25.38, 114.4], ["M9", 79.38, 114.4], ["M9", 122.58, 114.4], ["M9", 176.58, 114.4]]

# Pins and their order are left out, because the pcs_* pins move. The ECO's
# own check (make eco-check) holds their new order and the other pins.
[frozen]
start = "$base"
keep = ["ports", "logic", "clock_tree", "outline"]

# cells added, resized or moved by the ECO, against the standard cells placed
[[goal]]
figure = "eco_changed_cells_pct"
value = "100.0 * (cells_added + cells_resized + cells_moved) / placed_cells"
max = 3

# latency budget of the chip, from the latest instance's word to its first 66b block
[[goal]]
figure = "bench_latency_cycles"
max = 24
