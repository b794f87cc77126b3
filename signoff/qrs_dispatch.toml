include = "signoff/qrs_dispatch.limits.toml"
design = "designs/qrs_dispatch.json"
patience = 3

[files]
synth = "build/qrs_dispatch/synth.v"
def = "build/qrs_dispatch/final.def"
gds = "build/qrs_dispatch/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qrs_dispatch.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qrs_dispatch.sdc"]

# the banks' memories serve the bench, which runs the whole top
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# scan ports in functional mode, where nothing samples them
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]

# partition budget: 600 ps of the 776 ps between two partitions' registers lies outside, and at least 15 ps
# of the shortest path (a top repeater and its wire) does too
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.015, 0.6]
output_ns = [0.0, 0.6]

# tester budget during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.015, 2.0]
output_ns = [0.0, 2.0]

# a port buffer and about 50 um of top wire
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[allow]]
what = "unread_input"
names = ["cb_wdata[24]", "cb_wdata[25]", "cb_wdata[26]", "cb_wdata[27]", "cb_wdata[28]", "cb_wdata[29]", "cb_wdata[30]", "cb_wdata[31]"]
reason = "the configuration bus carries 32 data bits to every partition, and the dispatch's registers hold the low 24"
