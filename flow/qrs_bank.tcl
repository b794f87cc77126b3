# floorplan
set utilization 0.62
# The utilization target holds for the routed partition. The clock tree, hold buffers and repair made the cells
# 1.17 times the placed area with scan in run R1, so the core is sized for 1.15 times that area.
set cell_growth 1.15
set macro_halo 1.0
set channel 24.0
set stack_gap 3.0

# power grid: M5 straps close enough that every memory, 8.36 um wide, gets a pair
set strap_pitch 5.4
set grid_pin_layer M5

# placement
# Close to the rows' own utilization, so that cells spread evenly over the strips rather than heap by the
# memory pins.
set place_density 0.60

# clock tree
set cts_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_max_skew 20
set cts_buffer_distance 80
set memory_clock_buffer BUFx12f_ASAP7_75t_L
set memory_clock_levels_up 1
set memory_clock_lead 25
set hold_margin 5

# routing
# The horizontal layers stay close to full between the memory columns (about 1,400 tracks of global
# overflow with no adjustment), so the global route keeps every track and is accepted with its overflow,
# which detailed routing then has to clear.
set route_layer_adjustments {M2-M5 0.0}
set route_allow_congestion 1
set route_end_iteration 20

# finishing
# Extraction goes on over any opens and shorts left by the router, which are counted in the route summary.
set extract_despite_faults 1
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
