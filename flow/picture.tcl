set build $::env(BUILD_DIR)
set stage $::env(STAGE)

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach file [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $file
}
read_def $build/$stage.def

# cells and macros over the upper metal, with pins
save_image -resolution 0.25 \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} -display_option {Layers/M3 false} $build/reports/$stage.png
