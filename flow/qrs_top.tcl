# floorplan: strips for the top's own logic and channels between the partitions
set macro_halo 1.0
set ingress_width 14.0
set north_height 14.0
set egress_width 12.0
set channel 10.0

# power grid: rails and M5 straps in the strips, M8 and M9 over everything
set strap_pitch 5.4
set grid_pin_layer M9
set upper_pitch 21.6

# placement
set place_density 0.55
