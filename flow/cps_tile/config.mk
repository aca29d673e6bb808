# ============================================================================
# config.mk : tile layout settings, by stage of the flow
# ============================================================================

export DESIGN_NAME      = cps_tile
export DESIGN_NICKNAME  = cps_tile
export PLATFORM         = asap7

# Four threads a stage, so that two layout runs share the host
export NUM_CORES        = 4

# ----------------------------------------------------------------------------
# Libraries and corner
# ----------------------------------------------------------------------------
export CORNER           = WC
export ASAP7_USE_VT     = RVT LVT SLVT
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Setup is repaired at SS and hold at FF in one session. The banks have one
# typical view, which serves both corners.
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock wires are estimated as M5, where the tree is routed, in place of the
# platform's averaged 51 ohm/um.
export LAYER_PARASITICS_FILE = $(dir $(DESIGN_CONFIG))set_rc.tcl

# DFFHQx4 has no scan twin of its polarity. The platform sets this list after
# the design, so override keeps it.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export VERILOG_FILES       = $(dir $(DESIGN_CONFIG))../../build/cps_tile/synth/cps_tile.v
export SYNTH_NETLIST_FILES = $(VERILOG_FILES)
export SDC_FILE            = $(dir $(DESIGN_CONFIG))../../constraints/cps_tile.sdc
export PRE_SYNTH_TCL       = $(dir $(DESIGN_CONFIG))scan_mode.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export PRE_FLOORPLAN_TCL   = $(dir $(DESIGN_CONFIG))floorplan.tcl
export FOOTPRINT_TCL       = $(dir $(DESIGN_CONFIG))pins.tcl
export POST_FLOORPLAN_TCL  = $(dir $(DESIGN_CONFIG))scan_swap.tcl
# Synthesis buffer trees are timed, so they stay
export REMOVE_ABC_BUFFERS  = 0

# Banks and taps: the row halo cuts every row out of the pin channels
export MACRO_PLACEMENT_TCL = $(dir $(DESIGN_CONFIG))macros.tcl
export MACRO_ROWS_HALO_X   = 5
export MACRO_ROWS_HALO_Y   = 2

# Power grid
export PDN_TCL             = $(dir $(DESIGN_CONFIG))pdn.tcl

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(dir $(DESIGN_CONFIG))scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(dir $(DESIGN_CONFIG))global_place.tcl
export POST_RESIZE_TCL               = $(dir $(DESIGN_CONFIG))repair_place.tcl
export PLACE_DENSITY                 = 0.60
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The skew bound keeps the port registers near the mean arrival that the port
# budget counts from. Repair waits for POST_CTS_TCL, which reads the SDC
# again once the tree exists, so that port delays follow the tree.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L \
                                -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(dir $(DESIGN_CONFIG))cts_repair.tcl
export TILE_SDC_FILE          = $(dir $(DESIGN_CONFIG))../../constraints/cps_tile.sdc

# Flat timing at the top read hold inside a block about 6 ps worse than the
# block alone, so hold is repaired with 10 ps in hand.
export HOLD_SLACK_MARGIN      = 10
export TILE_HOLD_MARGIN       = $(HOLD_SLACK_MARGIN)
# The routed repair pads hold to this margin before the incremental route of
# its own cells, after which nothing repairs hold. The routing took up to
# 2 ps of it, and sign-off read the hx_in_data ports at FF 1.9 ps under the
# block margin in a second layout (run 021).
export TILE_ROUTE_HOLD_MARGIN = 13
export TILE_SETUP_MARGIN      = 20
# Input port paths: the flat's deeper clock takes up to 41 ps of their setup
# at SS (run 205), so their hold buffers give way below 45 ps.
export TILE_INPUT_SETUP_MARGIN = 45
# Paths that the repairs leave under this floor take faster flavors (run 020).
export TILE_SETUP_FLOOR       = 10
export SETUP_SLACK_MARGIN     = 0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export POST_DETAIL_ROUTE_TCL  = $(dir $(DESIGN_CONFIG))route_repair.tcl
export SKIP_REPORT_METRICS    = 1
