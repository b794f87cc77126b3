include = "signoff/qrs_bank.limits.toml"
design = "designs/qrs_bank.json"
patience = 3

[files]
synth = "build/qrs_bank/synth.v"
def = "build/qrs_bank/final.def"
gds = "build/qrs_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qrs_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qrs_bank.sdc"]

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
