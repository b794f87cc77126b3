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

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
