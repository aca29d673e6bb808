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
export ADDITIONAL_LIBS  = $(TILE_VIEWS)/cps_tile_slow_budget.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Setup is repaired at SS and hold at FF in one session. The SRAMs have one
# typical view, which serves both corners. The tile has a budget view for
# each, in which every port stands at the edge of its budget, so that the top
# closes its own share of each port's path (port budget, version 2).
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/cps_tile_fast_budget.lib \
                          $(filter-out %/cps_tile_slow_budget.lib,$(ADDITIONAL_LIBS))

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

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree drives the top's registers and the four tile clock pins, whose
# insertion delay comes from the tile views. The SRAM clock pins are held off
# the build and hung on the register tree after it. Repair waits for
# POST_CTS_TCL, which reads the SDC again once the tree exists, so that port
# delays follow the tree.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L \
                                -max_skew 30
export PRE_CTS_TCL            = $(dir $(DESIGN_CONFIG))cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(dir $(DESIGN_CONFIG))cts_repair.tcl
export TOP_SDC_FILE           = $(dir $(DESIGN_CONFIG))../../constraints/cps_top.sdc

# The SRAM inputs need about 50 ps of hold at every corner, which the repair
# meets from the Liberty views. The margin covers the gap between estimated
# and extracted wires.
export HOLD_SLACK_MARGIN      = 10
export TOP_HOLD_MARGIN        = $(HOLD_SLACK_MARGIN)
export SETUP_SLACK_MARGIN     = 0

# After routing, setup is repaired with 10 ps in hand for the differences
# between the flow's extraction and sign-off's.
export TOP_SETUP_MARGIN       = 10

# The ECO stage on the routed database repairs ends under these margins,
# and every slew or load violation. The setup margin covers the difference
# between the tile's budget view and flat timing, which left one po_data bit
# 1.2 ps over its budget at a margin of 5 ps (run 115).
export ECO_SETUP_MARGIN       = 15
# The hold margin covers flat timing, whose reference at the top's ports
# comes 4 ps earlier than the top's own (run 205).
export ECO_HOLD_MARGIN        = 8
# Slew at a tile input, at SS, above which its driver is sized up (run 207)
export ECO_TILE_INPUT_SLEW    = 80
# Output port and tile input paths under this margin, and any path under the
# floor, take faster or larger cells (runs 131 and 207).
export ECO_PORT_SETUP_MARGIN  = 30
export ECO_SETUP_FLOOR        = 5

# ----------------------------------------------------------------------------
# Routing and final views
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL    = $(dir $(DESIGN_CONFIG))grt_layers.tcl

# The repair on global routes buffered 16,914 nets that run into or over the
# tiles for sharper edges, which no limit asks for (19,346 buffers, run 107).
# Timing is repaired after detailed routing instead, on extracted wires.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_DETAIL_ROUTE_TCL   = $(dir $(DESIGN_CONFIG))route_repair.tcl

export SKIP_REPORT_METRICS     = 1
export PRE_FINAL_REPORT_TCL    = $(dir $(DESIGN_CONFIG))final_rc.tcl

# One tile GDS serves all four instances.
export TILE_GDS               ?= $(abspath $(dir $(DESIGN_CONFIG))../../build/cps_tile/final/cps_tile.gds)
export ADDITIONAL_GDS          = $(TILE_GDS)
