# ============================================================================
# hold_settings.tcl : hold repair options of the router for the tile's
# routed repair
# ============================================================================

# laypnr's hold repair also pads ends that meet the hold margin narrowly,
# "for coupling and variation" (RSZ-9495). On the routed tile that padded
# 2,400 ends and turned the buffers on the pr_data input paths into HB2xp67
# delay cells, which cost those paths about 40 ps of setup at SS.
# -hold_missed_only keeps to the ends that miss the margin. The flow's
# scripts pass the list as it stands, so another router takes none.
set ::router_hold_options {-hold_missed_only}
