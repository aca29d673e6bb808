# ============================================================================
# top.mk : cps_top synthesis, layout and views
# ============================================================================

.PHONY: synth-top floorplan-top place-top report-top image-top groute-top early-top clean-top \
        cts-top grt-top route-top eco-top final-top gds-top image-route-top

# The root Makefile includes this file ahead of its own targets, which keep
# the default goal.
top_default_goal := $(.DEFAULT_GOAL)

# ----------------------------------------------------------------------------
# Sources and folders
# ----------------------------------------------------------------------------
# The tile is a macro at this level, so its RTL stays out and its views
# stand in for it.
TOP_RTL      ?= $(filter-out rtl/cps_tile.sv, \
                  $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/cps_top.json"))["files"]))'))
TILE_VIEWS   ?= build/cps_tile/views
TILE_GDS     ?= build/cps_tile/final/cps_tile.gds
TOP_BUILD    ?= build/cps_top
TOP_SYNTH    := $(TOP_BUILD)/synth
TOP_PLACE    := $(TOP_BUILD)/place
TOP_WORK     := $(abspath $(TOP_BUILD))/flow
TOP_RESULTS  := $(TOP_WORK)/results/asap7/cps_top/base
TOP_CONFIG   := flow/cps_top/config.mk
TOP_HOOKS    := $(filter-out %/report_place.tcl %/regions.tcl %/route_check.tcl %/report_stage.tcl \
                  %/cts_prepare.tcl %/cts_repair.tcl %/final_rc.tcl %/route_picture.tcl %/grt_layers.tcl \
                  %/route_repair.tcl %/eco.tcl, \
                  $(wildcard flow/cps_top/*.tcl)) \
                $(TOP_CONFIG)
TOP_MACROS   := fakeram7_256x256 fakeram_256x128 fakeram7_128x64
TOP_LIBRARY  := $(TOP_BUILD)/library
TOP_REPORTS  := $(TOP_WORK)/reports/asap7/cps_top/base
TOP_LOGS     := $(TOP_WORK)/logs/asap7/cps_top/base
TOP_FINAL    := $(TOP_BUILD)/final

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) TILE_VIEWS=$(abspath $(TILE_VIEWS)) \
           TILE_GDS=$(abspath $(TILE_GDS)) \
           -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Synthesis reads every Liberty file from one library folder, so the kit's
# files and the tile's slow view are linked into a folder of the build. The
# folder is private to this target, because the tile's own synthesis and
# views, which come first, must keep the kit's folder.
synth-top: $(TOP_SYNTH)/cps_top.v

$(TOP_SYNTH)/cps_top.v: private PLATFORM_DIR := $(abspath $(TOP_LIBRARY))
$(TOP_SYNTH)/cps_top.v: $(TOP_RTL) constraints/cps_top.sdc tools/synth.tcl $(TILE_VIEWS)/cps_tile_slow_budget.lib
	rm -rf $(TOP_LIBRARY)
	mkdir -p $(TOP_LIBRARY)/lib/NLDM
	ln -s $(FLOW_HOME)/platforms/asap7/lib/NLDM/* $(TOP_LIBRARY)/lib/NLDM/
	ln -s $(abspath $(TILE_VIEWS)/cps_tile_slow_budget.lib) $(TOP_LIBRARY)/lib/NLDM/cps_tile.lib
	$(call synthesize,cps_top,$(TOP_RTL),constraints/cps_top.sdc,$(TOP_SYNTH),$(TOP_MACROS) cps_tile)

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------
floorplan-top: $(TOP_BUILD)/floorplan.done
place-top: $(TOP_BUILD)/place.done

$(TOP_BUILD)/floorplan.done: $(TOP_SYNTH)/cps_top.v constraints/cps_top.sdc $(TOP_HOOKS) \
                             $(TILE_VIEWS)/cps_tile.lef $(TILE_VIEWS)/cps_tile_fast_budget.lib
	rm -rf $(TOP_RESULTS) $(TOP_WORK)/logs $(TOP_WORK)/reports
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_SYNTH)/cps_top.v $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/cps_top.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) floorplan
	touch $@

$(TOP_BUILD)/place.done: $(TOP_BUILD)/floorplan.done
	rm -f $(TOP_RESULTS)/3_*
	$(TOP_FLOW) place
	touch $@

# ----------------------------------------------------------------------------
# Placed reports and picture
# ----------------------------------------------------------------------------
report-top: $(TOP_PLACE)/checks.txt

$(TOP_PLACE)/checks.txt: $(TOP_BUILD)/place.done flow/cps_top/report_place.tcl flow/cps_top/regions.tcl
	mkdir -p $(TOP_PLACE)
	TOP_RESULTS=$(TOP_RESULTS) TOP_OUT=$(TOP_PLACE) TILE_VIEWS=$(TILE_VIEWS) \
	    $(call route_script,flow/cps_top/report_place.tcl,$(TOP_PLACE)/report.log)
	$(call sdc_clean,$(TOP_PLACE)/report.log)
	cat $(TOP_PLACE)/regions.txt $(TOP_PLACE)/summary.txt

image-top: runs/img/cps_top_place.png

runs/img/cps_top_place.png: $(TOP_PLACE)/checks.txt flow/cps_top/picture.py
	mkdir -p runs/img
	python3 flow/cps_top/picture.py --def $(TOP_PLACE)/cps_top_place.def --out $@ \
	    --lef $(TILE_VIEWS)/cps_tile.lef --block cps_tile \
	    $(foreach macro,$(TOP_MACROS),--lef $(FLOW_HOME)/platforms/asap7/lef/$(macro).lef --block $(macro)) \
	    $(foreach flavor,R L SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)

# ----------------------------------------------------------------------------
# Global route of the placed top
# ----------------------------------------------------------------------------
groute-top: $(TOP_BUILD)/groute/congestion.txt

$(TOP_BUILD)/groute/congestion.txt: $(TOP_BUILD)/place.done flow/cps_top/route_check.tcl flow/cps_top/geometry.tcl \
                                     flow/cps_top/grt_layers.tcl
	mkdir -p $(@D)
	TOP_RESULTS=$(TOP_RESULTS) TOP_OUT=$(@D) \
	    $(call route_script,flow/cps_top/route_check.tcl,$(@D)/route.log)
	cat $@

# ----------------------------------------------------------------------------
# Clock tree, routing and GDS
# ----------------------------------------------------------------------------
# Each stage keeps its database in the flow's results, and a later stage
# starts from it. The global route stage stops only where a gcell edge is
# short of tracks. Edges that use the held-back tracks are counted in
# grt/overflow.txt, which should be read before detailed routing.

# $(call top_report,STAGE,DATABASE,PARASITICS)
define top_report
mkdir -p $(TOP_BUILD)/$(1)
STAGE_DB=$(TOP_RESULTS)/$(2) STAGE_OUT=$(TOP_BUILD)/$(1) STAGE_PARASITICS=$(3) \
STAGE_SPEF=$(TOP_RESULTS)/6_final.spef TILE_VIEWS=$(TILE_VIEWS) \
    $(call route_script,flow/cps_top/report_stage.tcl,$(TOP_BUILD)/$(1)/report.log)
$(call sdc_clean,$(TOP_BUILD)/$(1)/report.log)
cat $(TOP_BUILD)/$(1)/timing_summary.txt
endef

cts-top: $(TOP_BUILD)/cts.done
grt-top: $(TOP_BUILD)/grt.done
route-top: $(TOP_BUILD)/route.done
final-top: $(TOP_BUILD)/final.done
gds-top: $(TOP_FINAL)/cps_top.gds

$(TOP_BUILD)/cts.done: $(TOP_BUILD)/place.done flow/cps_top/cts_prepare.tcl flow/cps_top/cts_repair.tcl \
                       flow/cps_top/report_stage.tcl $(TILE_VIEWS)/cps_tile_fast.lib \
                       $(TILE_VIEWS)/cps_tile_fast_budget.lib
	rm -f $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(TOP_FLOW) cts
	$(call top_report,cts,4_cts.odb,placement)
	touch $@

$(TOP_BUILD)/grt.done: $(TOP_BUILD)/cts.done flow/cps_top/grt_layers.tcl
	rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(TOP_FLOW) grt
	$(call top_report,grt,5_1_grt.odb,global)
	(grep GRT-9010 $(TOP_LOGS)/5_1_grt.log | tail -1; grep GRT-9014 $(TOP_LOGS)/5_1_grt.log | tail -1) \
	    > $(TOP_BUILD)/grt/overflow.txt || true
	cat $(TOP_BUILD)/grt/overflow.txt
	touch $@

$(TOP_BUILD)/route.done: $(TOP_BUILD)/grt.done flow/cps_top/route_repair.tcl
	rm -f $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route.* $(TOP_RESULTS)/6_*
	$(TOP_FLOW) route
	touch $@

# The ECO stage repairs what still fails on the routed database, and the
# final stage starts from its result.
eco-top: $(TOP_BUILD)/eco.done

$(TOP_BUILD)/eco.done: $(TOP_BUILD)/route.done flow/cps_top/eco.tcl
	rm -f $(TOP_RESULTS)/5_4_* $(TOP_RESULTS)/5_5_* $(TOP_RESULTS)/6_*
	cp $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_4_pre_eco.odb
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/cps_top/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco
	cat $(TOP_REPORTS)/5_4_eco.txt
	cp $(TOP_RESULTS)/5_5_eco.odb $(TOP_RESULTS)/5_route.odb
	touch $@

$(TOP_BUILD)/final.done: $(TOP_BUILD)/eco.done flow/cps_top/final_rc.tcl
	rm -f $(TOP_RESULTS)/6_*
	$(TOP_FLOW) $(TOP_LOGS)/6_report.log
	mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/cps_top.def
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/cps_top.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_FINAL)/cps_top.spef
	$(call top_report,final,6_final.odb,spef)
	touch $@

# The GDS merge places each tile by the size in the tile's LEF, which the
# flow's KLayout technology file names. That file is written anew, because
# the stock flow keeps an old one whose LEF path may be gone, and a tile
# without its LEF is then mirrored about its origin (run 116).
$(TOP_FINAL)/cps_top.gds: $(TOP_BUILD)/final.done $(TILE_GDS) $(TILE_VIEWS)/cps_tile.lef
	rm -f $(TOP_WORK)/objects/asap7/cps_top/base/klayout.lyt $(TOP_RESULTS)/6_1_merged.gds $(TOP_RESULTS)/6_final.gds
	$(TOP_FLOW) gds
	cp $(TOP_RESULTS)/6_final.gds $@

image-route-top: runs/img/cps_top_route.png

runs/img/cps_top_route.png: $(TOP_BUILD)/final.done flow/cps_top/route_picture.tcl
	mkdir -p runs/img
	TOP_DEF=$(TOP_FINAL)/cps_top.def TOP_IMAGE=$(abspath $(TOP_FINAL))/picture.png TILE_VIEWS=$(TILE_VIEWS) \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/cps_top/route_picture.tcl \
	    > $(TOP_FINAL)/picture.log 2>&1
	convert $(TOP_FINAL)/picture.png -resize 1000x -colors 32 PNG8:$@

.PHONY: image-clock-top
image-clock-top: runs/img/cps_top_clock.png

runs/img/cps_top_clock.png: $(TOP_BUILD)/final.done flow/cps_top/clock_picture.tcl
	mkdir -p runs/img
	TOP_DEF=$(TOP_FINAL)/cps_top.def TOP_IMAGE=$(abspath $(TOP_FINAL))/clock_picture.png TILE_VIEWS=$(TILE_VIEWS) \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/cps_top/clock_picture.tcl \
	    > $(TOP_FINAL)/clock_picture.log 2>&1
	convert $(TOP_FINAL)/clock_picture.png -resize 1000x -colors 32 PNG8:$@

# ----------------------------------------------------------------------------
# Sign-off before routing
# ----------------------------------------------------------------------------
early-top: $(TOP_PLACE)/checks.txt $(TILE_VIEWS)/cps_tile_typical.lib
	signoff run signoff/cps_top.toml --early $(TOP_PLACE)/cps_top_place.def --out build/signoff/early-top

clean-top:
	rm -rf $(TOP_SYNTH) $(TOP_LIBRARY) $(TOP_BUILD)/flow $(TOP_PLACE) $(TOP_BUILD)/groute \
	    $(TOP_BUILD)/cts $(TOP_BUILD)/grt $(TOP_FINAL) $(TOP_BUILD)/*.done

.DEFAULT_GOAL := $(top_default_goal)
