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

# ----------------------------------------------------------------------------
# Power on the workload at TT, with the four tiles
# ----------------------------------------------------------------------------
# Release 1.2 budget, from 287.45 mW at release 1.1 (doc/power.rst)
[[goal]]
figure = "power_mw"
max    = 185.0

[[goal]]
figure = "workload_energy_nj"
