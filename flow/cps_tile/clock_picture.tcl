# ============================================================================
# clock_picture.tcl : routed tile's clock nets over its cells
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(TILE_DEF)

# Clock wiring alone: signal, supply and fill nets are left out, so that the
# gates' branches show over the cells.
save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock true} \
    $::env(TILE_IMAGE)
