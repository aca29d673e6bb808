# ============================================================================
# clock_picture.tcl : routed top's clock nets over its cells
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_lef $::env(TILE_VIEWS)/cps_tile.lef
read_def $::env(TOP_DEF)

# Clock wiring alone: signal and supply nets are left out, so that the
# trunks to the tiles and the gates' branches show.
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock true} \
  $::env(TOP_IMAGE)
