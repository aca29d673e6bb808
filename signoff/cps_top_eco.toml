# ============================================================================
# cps_top_eco.toml : sign-off of the phase-offset ECO of the top
# ============================================================================
include = ["signoff/cps_top.limits.toml", "signoff/cps_top_common.toml"]
design  = "build/eco/src/designs/cps_top.json"

# ----------------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------------
# synth is the patched RTL synthesized again, which the layout's netlist must
# equal; the layout is the release's routed top with the ECO applied.
[files]
synth = "build/eco/synth/cps_top.v"
def   = "build/eco/final/cps_top.def"
gds   = "build/eco/final/cps_top.gds"

# ----------------------------------------------------------------------------
# What the ECO keeps from the release
# ----------------------------------------------------------------------------
[frozen]
start  = "build/cps_top/final/cps_top.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_ring.u_chain.cfg_offset*", "u_ring.u_cfg_send.hold*", "u_ring.u_cfg_receive.data*",
          "u_vseq.phase_offset*"]
reason = "the 40 new flops of PHASE_OFFSET (ring-side field, both ends of the crossing and the applied offset) are new sinks of the clock trees"

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------
[[goal]]
figure = "cells_added"
max    = 1400

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 3500
