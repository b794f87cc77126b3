# floorplan
set utilization 0.64
# The utilization target holds for the routed partition. The clock tree, hold buffers and repair made the cells
# 1.17 times the placed area with scan in run R1, so the core is sized for 1.15 times that area.
set cell_growth 1.15
set macro_halo 1.0
set aspect 9.5

# Pins stand four M5 tracks apart: at two, the top's M6 stubs and V5 vias down to the hundred north pins broke
# their end-of-line and cut spacing (run R8: 157 router violations, all there).
set pin_distance 0.192

# power grid: M5 straps close enough that both register files get a pair
set strap_pitch 5.4
set grid_pin_layer M5

# placement
set place_density 0.62

# clock tree
set cts_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_max_skew 20
set cts_buffer_distance 80
set memory_clock_levels_up 1
set memory_clock_lead 25
set hold_margin 5
set memory_clock_buffer BUFx12f_ASAP7_75t_L

# routing
set route_layer_adjustments {M2-M5 0.25}
set route_allow_congestion 0
set route_end_iteration 64

# finishing
set extract_despite_faults 0
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
