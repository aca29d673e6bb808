# ============================================================================
# top.mk : cps_top synthesis, floorplan and placement
# ============================================================================

.PHONY: synth-top floorplan-top place-top report-top image-top clean-top

# ----------------------------------------------------------------------------
# Sources and folders
# ----------------------------------------------------------------------------
# The tile is a macro at this level, so its RTL stays out and its abstract
# stands in for it.
TOP_RTL      ?= $(filter-out rtl/cps_tile.sv,$(wildcard rtl/*.sv))
TILE_VIEWS   ?= build/cps_tile/views
TOP_BUILD    := build/cps_top
TOP_SYNTH    := $(TOP_BUILD)/synth
TOP_PLACE    := $(TOP_BUILD)/place
TOP_WORK     := $(CURDIR)/$(TOP_BUILD)/flow
TOP_RESULTS  := $(TOP_WORK)/results/asap7/cps_top/base
TOP_CONFIG   := flow/cps_top/config.mk
TOP_HOOKS    := $(wildcard flow/cps_top/*.tcl) $(TOP_CONFIG)
TOP_MACROS   := fakeram7_256x256 fakeram_256x128 fakeram7_128x64
TOP_LIBRARY  := $(TOP_BUILD)/library

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
           -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Synthesis reads every Liberty file from one library folder, so the kit's
# files and the tile's slow view are linked into a folder of the build.
synth-top: $(TOP_SYNTH)/cps_top.v

$(TOP_SYNTH)/cps_top.v: PLATFORM_DIR := $(CURDIR)/$(TOP_LIBRARY)
$(TOP_SYNTH)/cps_top.v: $(TOP_RTL) constraints/cps_top.sdc tools/synth.tcl $(TILE_VIEWS)/cps_tile_slow.lib
	rm -rf $(TOP_LIBRARY)
	mkdir -p $(TOP_LIBRARY)/lib/NLDM
	ln -s $(FLOW_HOME)/platforms/asap7/lib/NLDM/* $(TOP_LIBRARY)/lib/NLDM/
	ln -s $(abspath $(TILE_VIEWS)/cps_tile_slow.lib) $(TOP_LIBRARY)/lib/NLDM/cps_tile.lib
	$(call synthesize,cps_top,$(TOP_RTL),constraints/cps_top.sdc,$(TOP_SYNTH),$(TOP_MACROS) cps_tile)

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------
floorplan-top: $(TOP_BUILD)/floorplan.done
place-top: $(TOP_BUILD)/place.done

$(TOP_BUILD)/floorplan.done: $(TOP_SYNTH)/cps_top.v constraints/cps_top.sdc $(TOP_HOOKS) \
                             $(TILE_VIEWS)/cps_tile.lef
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
report-top: $(TOP_PLACE)/timing.txt

$(TOP_PLACE)/timing.txt: $(TOP_BUILD)/place.done flow/cps_top/report_place.tcl flow/cps_top/regions.tcl
	mkdir -p $(TOP_PLACE)
	TOP_RESULTS=$(TOP_RESULTS) TOP_OUT=$(TOP_PLACE) TILE_VIEWS=$(TILE_VIEWS) \
	    $(call route_script,flow/cps_top/report_place.tcl,$(TOP_PLACE)/report.log)
	$(call sdc_clean,$(TOP_PLACE)/report.log)
	cat $(TOP_PLACE)/regions.txt $(TOP_PLACE)/summary.txt

image-top: runs/img/cps_top_place.png

runs/img/cps_top_place.png: $(TOP_PLACE)/timing.txt flow/cps_top/image.tcl
	mkdir -p runs/img
	IMAGE_DEF=$(TOP_PLACE)/cps_top_place.def IMAGE_PNG=$(TOP_PLACE)/picture.png \
	    IMAGE_LEFS="$(TILE_VIEWS)/cps_tile.lef $(foreach macro,$(TOP_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)" \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/cps_top/image.tcl \
	    > $(TOP_PLACE)/picture.log 2>&1
	python3 -c 'import sys; from PIL import Image; Image.open(sys.argv[1]).convert("P", palette=Image.ADAPTIVE, colors=64).save(sys.argv[2], optimize=True)' \
	    $(TOP_PLACE)/picture.png $@ 2>/dev/null || cp $(TOP_PLACE)/picture.png $@

clean-top:
	rm -rf $(TOP_SYNTH) $(TOP_LIBRARY) $(TOP_BUILD)/flow $(TOP_PLACE) $(TOP_BUILD)/*.done
