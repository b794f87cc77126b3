# floorplan
set utilization 0.64
set macro_halo 1.0
set aspect 9.5

# power grid: M5 straps close enough that both register files get a pair
set strap_pitch 5.4
set grid_pin_layer M5

# placement
set place_density 0.72
