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
