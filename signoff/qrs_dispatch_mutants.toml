include = "signoff/qrs_dispatch.limits.toml"
design = "designs/qrs_dispatch.json"
patience = 3

# Stand-in for the dispatch's mutation check: the same configuration for the mutants alone, with the session
# registers kept out of the draw, since the mutation flow's reading of them fails the bench with no mutant on.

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
