include = "signoff/qrs_top.limits.toml"
design = "designs/qrs_top.json"
patience = 4

[[macro]]
name = "qrs_bank"
lef = "build/qrs_bank/qrs_bank.lef"
gds = "build/qrs_bank/final.gds"

[[macro]]
name = "qrs_dispatch"
lef = "build/qrs_dispatch/qrs_dispatch.lef"
gds = "build/qrs_dispatch/final.gds"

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

[[mutants.keep]]
module = "qrs_dispatch_regs"
reason = "tool: the mutation flow writes the session registers' variable part-selects back as negative-index part-selects, which its simulator writes as zero"
