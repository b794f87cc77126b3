# bank partition: four scheduler slices and their 32 SRAM macros, placed four times at the top
kind = "block"
kit = "asap7"
cells = 124000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram7_256x32 = 1.2, fakeregfile_128x64 = 2.5 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.024]

# outline at the planned utilization of 62%, set at the RTL freeze
[[goal]]
figure = "die_area_um2"
max = 31800
