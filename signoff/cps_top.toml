# ============================================================================
# cps_top.toml : sign-off configuration of the top level
# ============================================================================
include = ["signoff/cps_top.limits.toml", "signoff/cps_top_common.toml"]
design  = "designs/cps_top.json"

# ----------------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------------
[files]
synth = "build/cps_top/synth/cps_top.v"
def   = "build/cps_top/final/cps_top.def"
gds   = "build/cps_top/final/cps_top.gds"
