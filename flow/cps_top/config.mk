# ============================================================================
# config.mk : top layout settings, by stage of the flow
# ============================================================================

export DESIGN_NAME      = cps_top
export DESIGN_NICKNAME  = cps_top
export PLATFORM         = asap7

# Four threads a stage, so that two layout runs share the host
export NUM_CORES        = 4

# ----------------------------------------------------------------------------
# Libraries and corner
# ----------------------------------------------------------------------------
export CORNER           = WC
export ASAP7_USE_VT     = RVT LVT SLVT

# The four tiles share one abstract. The SRAM views are the kit's.
export TILE_VIEWS      ?= $(abspath $(dir $(DESIGN_CONFIG))../../build/cps_tile/views)
export ADDITIONAL_LEFS  = $(TILE_VIEWS)/cps_tile.lef \
                          $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                          $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                          $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS  = $(TILE_VIEWS)/cps_tile_slow.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# DFFHQx4 has no scan twin of its polarity. The platform sets this list after
# the design, so override keeps it.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export VERILOG_FILES       = $(dir $(DESIGN_CONFIG))../../build/cps_top/synth/cps_top.v
export SYNTH_NETLIST_FILES = $(VERILOG_FILES)
export SDC_FILE            = $(dir $(DESIGN_CONFIG))../../constraints/cps_top.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline, the notch and every macro site follow from the LEF sizes.
export PRE_FLOORPLAN_TCL   = $(dir $(DESIGN_CONFIG))outline.tcl
export POST_FLOORPLAN_TCL  = $(dir $(DESIGN_CONFIG))floorplan.tcl
export REMOVE_ABC_BUFFERS  = 1

export MACRO_PLACEMENT_TCL = $(dir $(DESIGN_CONFIG))macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

export PDN_TCL             = $(dir $(DESIGN_CONFIG))pdn.tcl

# ----------------------------------------------------------------------------
# Routing layers and pins
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export IO_PLACER_H           = M4 M6
export IO_PLACER_V           = M5 M7
export PRE_IO_PLACEMENT_TCL  = $(dir $(DESIGN_CONFIG))pins.tcl
export PLACE_PINS_ARGS       = -min_distance 1 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(dir $(DESIGN_CONFIG))scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(dir $(DESIGN_CONFIG))global_place.tcl
export POST_RESIZE_TCL               = $(dir $(DESIGN_CONFIG))repair_place.tcl
export POST_DETAIL_PLACE_TCL         = $(dir $(DESIGN_CONFIG))repair_detail.tcl
export PLACE_DENSITY                 = 0.65
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
