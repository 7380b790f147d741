# Layout picture of one saved stage

set platform $::env(PLATFORM_DIR)
set stage $::env(STAGE)
read_lef [lindex [glob $platform/lef/*tech*.lef] 0]
foreach lef [glob $platform/lef/asap7sc7p5t_28_L_1x_*.lef $platform/lef/asap7sc7p5t_28_SL_1x_*.lef \
  $platform/lef/fakeregfile_32x46.lef $platform/lef/fakeregfile_64x64.lef] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$stage.def

# With the power grid
save_image -resolution 0.2 $::env(REPORTS_DIR)/${stage}_grid.png

# Cells, macros and pins
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(REPORTS_DIR)/${stage}_cells.png
