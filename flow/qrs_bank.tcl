# floorplan
set utilization 0.62
# The utilization target holds for the routed partition. The clock tree, hold buffers and repair made the cells
# 1.17 times the placed area with scan in run R1, so the core is sized for 1.15 times that area.
set cell_growth 1.15
set macro_halo 1.0
set channel 24.0
set stack_gap 3.0
# slice regions: labels spread over nets of at most this many pins; free gap in the channel between slices (um)
set slice_label_fanout 24
set slice_region_gap 6.0
# the slice regions steer global placement only; repairs, legalization and the clock tree place freely
set placement_regions slice*
# Cells with seven to ten pins get a site of room on each side, since the router's worst spots held a quarter more
# pins than the other strips, most of them on AO33, AO331 and AO332 cells (run E1).
set padded_masters {AO33* AO331* AO332* AO333* OA33* OA331* OA332* OA333* AOI33* OAI33* AOI333* OAI333* AO222* OA222* AOI222* OAI222*}
set padding_sites 1

# power grid: the floorplan places the M5 strap pairs by slice (strap_pitch, strap_offsets), so that every
# memory gets a pair and each strip one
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
