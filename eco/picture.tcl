# Picture of the ECO layout: the final DEF's cells and macros, drawn by
# openroad over the die area at 0.2 um a pixel. eco/picture.py then marks the
# cells that the ECO added.

set platform $::env(PLATFORM_DIR)
read_lef [lindex [glob $platform/lef/*tech*.lef] 0]
foreach lef [glob $platform/lef/asap7sc7p5t_28_L_1x_*.lef $platform/lef/asap7sc7p5t_28_SL_1x_*.lef \
  $platform/lef/fakeregfile_32x46.lef $platform/lef/fakeregfile_64x64.lef] {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
save_image -resolution 0.2 -area $area -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(ECO_PICTURE)
