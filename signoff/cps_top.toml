# ============================================================================
# cps_top.toml : sign-off configuration of the top level
# ============================================================================
include  = "signoff/cps_top.limits.toml"
design   = "designs/cps_top.json"
patience = 4

# ----------------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------------
[files]
synth = "build/cps_top/synth/cps_top.v"
def   = "build/cps_top/final/cps_top.def"
gds   = "build/cps_top/final/cps_top.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/cps_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cps_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Memories and the hardened tile
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "cps_tile"
lef  = "build/cps_tile/views/cps_tile.lef"
gds  = "build/cps_tile/final/cps_tile.gds"
lib  = { slow = "build/cps_tile/views/cps_tile_slow.lib", typical = "build/cps_tile/views/cps_tile_typical.lib", fast = "build/cps_tile/views/cps_tile_fast.lib" }

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset inputs, each synchronized in both domains"

# ----------------------------------------------------------------------------
# Scan added in layout
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after the floorplan; functional mode holds scan_en low"

# ----------------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "cps_coarse_ctrl"
text   = ["default: begin"]
reason = "the sequencer issues only the defined coarse commands"

[[coverage.exclude]]
module = "cps_prolong"
text   = ["default: begin"]
reason = "the state register holds one of seven codes and no input leads to the eighth"
