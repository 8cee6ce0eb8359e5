include = "signoff/demapper_fast.limits.toml"
design = "build/fast/design.json"

# Release 2.0, the speed grade at 748 ps: the RTL and bench from the copy
# under build/fast, synthesized and laid out anew, with the pins of the
# routed ECO revision
[vars]
netlist = "build/fast/synth/demapper.v"
layout = "build/fast/final/demapper.def"
stream = "build/fast/final/demapper.gds"
start = "build/eco/final/demapper.def"

[files]
synth = "$netlist"
def = "$layout"
gds = "$stream"

[[mode]]
name = "func_fast"
sdc = ["build/fast/src/constraints/func_fast.sdc"]

[[mode]]
name = "shift"
sdc = ["build/fast/src/constraints/shift.sdc"]

# the shipped model of this macro has other ports
[[macro]]
name = "fakeregfile_128x64"
model = ["build/fast/src/tb/models/fakeregfile_128x64.sv"]

# crossings between line_clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge"]
reason = "request and acknowledge toggles of the counter snapshot handshake, each through a two-flop synchronizer"

# The line reset state enters the ring domain at the asynchronous set of the
# catch, which holds itself set until the two-flop synchronizer behind it has
# taken it. Both the synchroniser and the reset scheme refuse a first stage
# that feeds its own next state, so the entry is taken on its reason.
[[crossing]]
scheme = "other"
from = ["u_line_reset.retime2"]
to = ["u_ring_node.line_reset_caught"]
reason = "line reset state into the asynchronous set of the ring node's catch, a ring_clk flop that holds it until the two-flop synchronizer u_ring_node.u_line_reset_sync has taken it, so a reset of any length is seen; bounded by set_max_delay of one line period, recovery checked"

# In scan shift, scan_en is timed, so the crossings are searched in shift
# too, and test_mode passes the reset pin through the reset synchronizer's
# bypass to the same set pin.
[[crossing]]
scheme = "other"
from = ["line_rst_n"]
to = ["u_ring_node.line_reset_caught"]
modes = ["shift"]
reason = "in scan shift test_mode takes line_rst_n past the reset synchronizer to the asynchronous set of the ring node's catch; the tester holds line_rst_n high through shift, and the path is bounded by set_max_delay of the pin's budget plus one line period, recovery checked"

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
modes = ["func_fast"]
reason = "asynchronous assertion, release through the two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1", "u_ring_reset.stage2"]
modes = ["func_fast"]
reason = "asynchronous assertion, release through the two-stage reset synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into chains after placement"

# Power from the workload's steady traffic, which at 748 ps puts a word on
# each bus in 77% of cycles. The feed points stand for the chip's supply
# bumps, 50 um apart on each rail, VDD and VSS alternating 25 um apart along
# each row. Each bump is a 12 um pad, fed in squares of the strap width on
# every M9 strap of its rail that lies wholly under the pad.
[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
sources.VDD = [
  ["M9", 24.78, 9.4], ["M9", 24.78, 11.4], ["M9", 24.78, 13.4], ["M9", 24.78, 15.4], ["M9", 24.78, 17.4], ["M9", 24.78, 19.4],
  ["M9", 72.78, 9.4], ["M9", 72.78, 11.4], ["M9", 72.78, 13.4], ["M9", 72.78, 15.4], ["M9", 72.78, 17.4], ["M9", 72.78, 19.4],
  ["M9", 78.78, 9.4], ["M9", 78.78, 11.4], ["M9", 78.78, 13.4], ["M9", 78.78, 15.4], ["M9", 78.78, 17.4], ["M9", 78.78, 19.4],
  ["M9", 120.78, 9.4], ["M9", 120.78, 11.4], ["M9", 120.78, 13.4], ["M9", 120.78, 15.4], ["M9", 120.78, 17.4], ["M9", 120.78, 19.4],
  ["M9", 126.78, 9.4], ["M9", 126.78, 11.4], ["M9", 126.78, 13.4], ["M9", 126.78, 15.4], ["M9", 126.78, 17.4], ["M9", 126.78, 19.4],
  ["M9", 174.78, 9.4], ["M9", 174.78, 11.4], ["M9", 174.78, 13.4], ["M9", 174.78, 15.4], ["M9", 174.78, 17.4], ["M9", 174.78, 19.4],
  ["M9", 24.78, 59.4], ["M9", 24.78, 61.4], ["M9", 24.78, 63.4], ["M9", 24.78, 65.4], ["M9", 24.78, 67.4], ["M9", 24.78, 69.4],
  ["M9", 72.78, 59.4], ["M9", 72.78, 61.4], ["M9", 72.78, 63.4], ["M9", 72.78, 65.4], ["M9", 72.78, 67.4], ["M9", 72.78, 69.4],
  ["M9", 78.78, 59.4], ["M9", 78.78, 61.4], ["M9", 78.78, 63.4], ["M9", 78.78, 65.4], ["M9", 78.78, 67.4], ["M9", 78.78, 69.4],
  ["M9", 120.78, 59.4], ["M9", 120.78, 61.4], ["M9", 120.78, 63.4], ["M9", 120.78, 65.4], ["M9", 120.78, 67.4], ["M9", 120.78, 69.4],
  ["M9", 126.78, 59.4], ["M9", 126.78, 61.4], ["M9", 126.78, 63.4], ["M9", 126.78, 65.4], ["M9", 126.78, 67.4], ["M9", 126.78, 69.4],
  ["M9", 174.78, 59.4], ["M9", 174.78, 61.4], ["M9", 174.78, 63.4], ["M9", 174.78, 65.4], ["M9", 174.78, 67.4], ["M9", 174.78, 69.4],
  ["M9", 24.78, 109.4], ["M9", 24.78, 111.4], ["M9", 24.78, 113.4], ["M9", 24.78, 115.4], ["M9", 24.78, 117.4], ["M9", 24.78, 119.4],
  ["M9", 72.78, 109.4], ["M9", 72.78, 111.4], ["M9", 72.78, 113.4], ["M9", 72.78, 115.4], ["M9", 72.78, 117.4], ["M9", 72.78, 119.4],
  ["M9", 78.78, 109.4], ["M9", 78.78, 111.4], ["M9", 78.78, 113.4], ["M9", 78.78, 115.4], ["M9", 78.78, 117.4], ["M9", 78.78, 119.4],
  ["M9", 120.78, 109.4], ["M9", 120.78, 111.4], ["M9", 120.78, 113.4], ["M9", 120.78, 115.4], ["M9", 120.78, 117.4], ["M9", 120.78, 119.4],
  ["M9", 126.78, 109.4], ["M9", 126.78, 111.4], ["M9", 126.78, 113.4], ["M9", 126.78, 115.4], ["M9", 126.78, 117.4], ["M9", 126.78, 119.4],
  ["M9", 174.78, 109.4], ["M9", 174.78, 111.4], ["M9", 174.78, 113.4], ["M9", 174.78, 115.4], ["M9", 174.78, 117.4], ["M9", 174.78, 119.4]
]
sources.VSS = [
  ["M9", 3.78, 9.4], ["M9", 3.78, 11.4], ["M9", 3.78, 13.4], ["M9", 3.78, 15.4], ["M9", 3.78, 17.4], ["M9", 3.78, 19.4],
  ["M9", 45.78, 9.4], ["M9", 45.78, 11.4], ["M9", 45.78, 13.4], ["M9", 45.78, 15.4], ["M9", 45.78, 17.4], ["M9", 45.78, 19.4],
  ["M9", 51.78, 9.4], ["M9", 51.78, 11.4], ["M9", 51.78, 13.4], ["M9", 51.78, 15.4], ["M9", 51.78, 17.4], ["M9", 51.78, 19.4],
  ["M9", 99.78, 9.4], ["M9", 99.78, 11.4], ["M9", 99.78, 13.4], ["M9", 99.78, 15.4], ["M9", 99.78, 17.4], ["M9", 99.78, 19.4],
  ["M9", 147.78, 9.4], ["M9", 147.78, 11.4], ["M9", 147.78, 13.4], ["M9", 147.78, 15.4], ["M9", 147.78, 17.4], ["M9", 147.78, 19.4],
  ["M9", 153.78, 9.4], ["M9", 153.78, 11.4], ["M9", 153.78, 13.4], ["M9", 153.78, 15.4], ["M9", 153.78, 17.4], ["M9", 153.78, 19.4],
  ["M9", 3.78, 59.4], ["M9", 3.78, 61.4], ["M9", 3.78, 63.4], ["M9", 3.78, 65.4], ["M9", 3.78, 67.4], ["M9", 3.78, 69.4],
  ["M9", 45.78, 59.4], ["M9", 45.78, 61.4], ["M9", 45.78, 63.4], ["M9", 45.78, 65.4], ["M9", 45.78, 67.4], ["M9", 45.78, 69.4],
  ["M9", 51.78, 59.4], ["M9", 51.78, 61.4], ["M9", 51.78, 63.4], ["M9", 51.78, 65.4], ["M9", 51.78, 67.4], ["M9", 51.78, 69.4],
  ["M9", 99.78, 59.4], ["M9", 99.78, 61.4], ["M9", 99.78, 63.4], ["M9", 99.78, 65.4], ["M9", 99.78, 67.4], ["M9", 99.78, 69.4],
  ["M9", 147.78, 59.4], ["M9", 147.78, 61.4], ["M9", 147.78, 63.4], ["M9", 147.78, 65.4], ["M9", 147.78, 67.4], ["M9", 147.78, 69.4],
  ["M9", 153.78, 59.4], ["M9", 153.78, 61.4], ["M9", 153.78, 63.4], ["M9", 153.78, 65.4], ["M9", 153.78, 67.4], ["M9", 153.78, 69.4],
  ["M9", 3.78, 109.4], ["M9", 3.78, 111.4], ["M9", 3.78, 113.4], ["M9", 3.78, 115.4], ["M9", 3.78, 117.4], ["M9", 3.78, 119.4],
  ["M9", 45.78, 109.4], ["M9", 45.78, 111.4], ["M9", 45.78, 113.4], ["M9", 45.78, 115.4], ["M9", 45.78, 117.4], ["M9", 45.78, 119.4],
  ["M9", 51.78, 109.4], ["M9", 51.78, 111.4], ["M9", 51.78, 113.4], ["M9", 51.78, 115.4], ["M9", 51.78, 117.4], ["M9", 51.78, 119.4],
  ["M9", 99.78, 109.4], ["M9", 99.78, 111.4], ["M9", 99.78, 113.4], ["M9", 99.78, 115.4], ["M9", 99.78, 117.4], ["M9", 99.78, 119.4],
  ["M9", 147.78, 109.4], ["M9", 147.78, 111.4], ["M9", 147.78, 113.4], ["M9", 147.78, 115.4], ["M9", 147.78, 117.4], ["M9", 147.78, 119.4],
  ["M9", 153.78, 109.4], ["M9", 153.78, 111.4], ["M9", 153.78, 113.4], ["M9", 153.78, 115.4], ["M9", 153.78, 117.4], ["M9", 153.78, 119.4]
]

# A new layout under the pins and outline of the chip's revision
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline"]

# Power is measured with 0.1 mW added to each of the 16 SRAMs, the drop case
# of the specification, so the workload's own power by Liberty is the
# measured figure less 1.6 mW. The plan of this grade allows 100 mW.
[[goal]]
figure = "workload_power_mw"
value = "power_mw - 1.6"
max = 100
