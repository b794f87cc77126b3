# top level: ingress, register port, egress, clock and reset distribution, four bank partitions and the dispatch partition
kind = "block"
kit = "asap7"
cells = 50000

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
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[[timing.clock]]
name = ["cfg_clk"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.024]

# pricing-engine ingress, west edge
[[timing.port]]
name = ["pe0_*", "pe1_*"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

# order-entry encoder, east edge
[[timing.port]]
name = ["oe_*"]
modes = ["func"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]

# register port, north edge
[[timing.port]]
name = ["cfg_*"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan ports in functional mode, where nothing samples them
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]

# tester budget during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained workload: quotes sent per core cycle
[[goal]]
figure = "bench_quotes_per_cycle"
min = 0.95

# ingress handshake to quote output for one update with no other traffic
[[goal]]
figure = "bench_uncontended_latency_cycles"
max = 36

# outline of four banks, the dispatch, channels of at most 12 um and the top's edge regions, set at the RTL freeze
[[goal]]
figure = "die_area_um2"
max = 166000
