add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails on M1 and M2, straps on M5 that also cross the memories
define_pdn_grid -name core -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
if {[info exists strap_offsets]} {
  # pairs at the level's own places, repeated every strap_pitch
  foreach offset $strap_offsets {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $offset
  }
} else {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 1.2
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# memories take the M5 straps onto their M4 supply bars
if {[llength $::env(MACRO_LEFS)] > 0} {
  define_pdn_grid -name memories -macro -cells $typical_only_macros \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_connect -grid memories -layers {M4 M5}
}

# The top carries its supply on M8 and M9 over the partitions, whose M5 straps are their supply pins.
# Vias through V6 and V8 keep the cut pitches that the deck's spacing rules need. A stack from an M5 strap to
# an M8 strap filled their whole crossing, 1.6 um high, which left M6 pads over the deck's 640 nm limit and
# two V7 columns inside the 120 nm M7 pad without their enclosure (run R6: 669 and 86 markers).
set upper_via_rows 6
if {$level eq "qrs_top"} {
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $upper_pitch -offset 2.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $upper_pitch -offset 2.0
  add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $upper_via_rows -max_columns 1
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  define_pdn_grid -name partitions -macro -cells {qrs_bank qrs_dispatch} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078 -max_rows $upper_via_rows -max_columns 1
}

pdngen
