# ============================================================================
# repair_settings.tcl : router repair settings for the top
# ============================================================================

# The top has about twice its cell area free, so its repairs may spend more
# area on speed than the router's default price allows. At the default the
# repairs after the clock tree and in the ECO stage stopped with the worst
# path 17 ps short and had room left (run 115).
set_opt_config -area_per_period 20
