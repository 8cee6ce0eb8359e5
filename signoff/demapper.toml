include = "signoff/demapper.limits.toml"
design = "design.json"

[files]
synth = "build/synth/demapper.v"
def = "build/pnr/final/demapper.def"
gds = "build/pnr/final/demapper.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the shipped model of this macro has other ports
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into chains after placement"

# latency budget of the chip, from the latest instance's word to its first 66b block
[[goal]]
figure = "bench_latency_cycles"
max = 24
