source $::env(FLOW_DIR)/common.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach file [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $file
}
read_verilog $::env(NETLIST)
link_design $level
load_constraints

# standard-cell area as it will be once every flop is a scan flop
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set flop_count 0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set name [$master getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> drive flavour]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu) / $dbu}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "floorplan: %.1f um2 of standard cells with scan, %d flops" $cell_area $flop_count]

# outline, macros, pin sides and blockages of this level
source $flow/floorplan_$level.tcl

set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer

# taps every 24 um keep each cell well within 30 um of one
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance 24 \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow/pdn.tcl

if {![info exists pin_distance]} {
  set pin_distance 0.096
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance 2 -min_distance $pin_distance

source_hook scan_swap

write_db $build/floorplan.odb
write_def $build/floorplan.def
report_design_area > $reports/floorplan_area.txt
