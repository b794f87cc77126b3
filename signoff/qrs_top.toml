include = "signoff/qrs_top.limits.toml"
design = "designs/qrs_top.json"
patience = 4

[files]
synth = "build/qrs_top/synth.v"
def = "build/qrs_top/final.def"
gds = "build/qrs_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qrs_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qrs_top.sdc"]

[[macro]]
name = "qrs_bank"
lef = "build/qrs_bank/qrs_bank.lef"
gds = "build/qrs_bank/final.gds"
lib = { slow = "build/qrs_bank/qrs_bank_ss.lib", typical = "build/qrs_bank/qrs_bank_tt.lib", fast = "build/qrs_bank/qrs_bank_ff.lib" }

[[macro]]
name = "qrs_dispatch"
lef = "build/qrs_dispatch/qrs_dispatch.lef"
gds = "build/qrs_dispatch/final.gds"
lib = { slow = "build/qrs_dispatch/qrs_dispatch_ss.lib", typical = "build/qrs_dispatch/qrs_dispatch_tt.lib", fast = "build/qrs_dispatch/qrs_dispatch_ff.lib" }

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

# register port handshake between cfg_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["*request_level*", "*answer_level*"]
reason = "request and answer levels of the four-phase register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*request_we*", "*request_addr*", "*request_wdata*", "*answer_data*"]
reason = "held stable from before its level rises until the other side has seen the level fall"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through each domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers during scan shift"
