# floorplan
set utilization 0.62
set macro_halo 1.0
set channel 24.0
set stack_gap 3.0

# power grid: M5 straps close enough that every memory, 8.36 um wide, gets a pair
set strap_pitch 5.4
set grid_pin_layer M5

# placement
set place_density 0.85
