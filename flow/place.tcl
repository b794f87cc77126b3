source $::env(FLOW_DIR)/common.tcl
read_db $build/floorplan.odb
load_constraints
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer

# Buffers for slew and load stay off SLVT, which synthesis already spends on about a quarter of the cells.
# Only timing repair may swap cells to it.
set_dont_use [get_lib_cells */*_SL]

# room beside the cells with the most pins (padded_masters in the level's settings)
if {[info exists padded_masters]} {
  set padded {}
  foreach pattern $padded_masters {
    foreach master [[ord::get_db] getLibs] {
      foreach cell [$master getMasters] {
        if {[string match ${pattern}_ASAP7* [$cell getName]]} {
          lappend padded [$cell getName]
        }
      }
    }
  }
  set_placement_padding -masters $padded -left $padding_sites -right $padding_sites
  puts "place: [llength $padded] cell masters padded by $padding_sites sites a side"
}
# The first placement is not timing driven, because its repair would buffer scan_en before the chains
# are stitched by location. The timing-driven placement then starts from it with the chains in.
global_placement -density $place_density
source_hook scan_stitch
# Routability weighs in, because the strips between the memory columns leave the horizontal layers little room.
# The level's settings may cut the global router's capacity for this placement alone (place_route_adjustments),
# so that the placer sees as crowded what the detailed router cannot fill.
if {[info exists place_route_adjustments]} {
  foreach {layer adjustment} $place_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_placement -timing_driven -routability_driven -incremental -density $place_density

# Regions that only steer the placer (placement_regions in the level's settings) go now, so that repair buffers,
# legalization and later the clock tree's buffers, which join no group, place freely.
if {[info exists placement_regions]} {
  drop_regions $placement_regions
}

# every port gets its own buffer at the pin, so that a partition's outputs drive the top's wires
# with a known cell and its inputs present one small load
buffer_ports
estimate_parasitics -placement
repair_design
unset_dont_use [get_lib_cells */*_SL]
bar_cells
repair_timing -setup -setup_margin 0.0
restore_port_buffers
join_regions
detailed_placement
improve_placement

# Legalization can push a repair buffer out of a port register's region by tens of microns, so the paths
# are repaired once more on the legal placement.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.0
restore_port_buffers
join_regions
detailed_placement
check_placement -verbose

write_db $build/place.odb
write_def $build/place.def
set stage place
source $flow/report.tcl
