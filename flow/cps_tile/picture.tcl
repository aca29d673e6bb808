# ============================================================================
# picture.tcl : placed tile picture from the DEF
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(TILE_DEF)

# Cells and banks only: the grid straps and rails would cover the placement.
# The viewer leaves out cells under a few pixels, so the picture is drawn wide
# and reduced afterwards.
save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(TILE_IMAGE)
