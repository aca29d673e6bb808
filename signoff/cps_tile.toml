# ============================================================================
# cps_tile.toml : sign-off configuration of the tile partition
# ============================================================================
include = "signoff/cps_tile.limits.toml"
design  = "designs/cps_tile.json"

# ----------------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------------
[files]
synth = "build/cps_tile/synth/cps_tile.v"
def   = "build/cps_tile/final/cps_tile.def"
gds   = "build/cps_tile/final/cps_tile.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/cps_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cps_tile_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budget, version 1: one set for all four instances
# ----------------------------------------------------------------------------
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# The top's memories, needed only where the tile is tested inside the top's bench
[[macro]]
name  = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

# ----------------------------------------------------------------------------
# Scan added in layout
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after the floorplan; functional mode holds scan_en low"

# ----------------------------------------------------------------------------
# Power on the workload at TT
# ----------------------------------------------------------------------------
# Release 1.2 budget, from 56.42 mW at release 1.1 (doc/power.rst)
[[goal]]
figure = "power_mw"
max    = 36.0

[[goal]]
figure = "workload_energy_nj"
