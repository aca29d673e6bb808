# ============================================================================
# Makefile : Androsace-CPS builds by level and stage
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_HOME PLATFORM_DIR

include tools/tools.mk

# A recipe that fails leaves no target behind, so a failed check is run again.
.DELETE_ON_ERROR:

.PHONY: ci-flow synth-tile floorplan-tile place-tile report-tile image-tile \
        early-tile eqcheck-tile check-floorplan check-floorplan-bad clean-tile

# ----------------------------------------------------------------------------
# Continuous integration, layout part
# ----------------------------------------------------------------------------
ci-flow: report-tile check-floorplan check-floorplan-bad eqcheck-tile

# ----------------------------------------------------------------------------
# Tile: sources and folders
# ----------------------------------------------------------------------------
TILE_UNITS   := cps_clock_gate cps_ram_256x64 cps_lane cps_window cps_row_buffer cps_halo_buffer \
                cps_restrict cps_prolong cps_tile_ctrl cps_tile
TILE_RTL     ?= $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/cps_tile.json"))["files"]))' 2>/dev/null), \
                     $(foreach unit,$(TILE_UNITS),rtl/$(unit).sv))
TILE_BUILD   := build/cps_tile
TILE_SYNTH   := $(TILE_BUILD)/synth
TILE_PLACE   := $(TILE_BUILD)/place
TILE_WORK    := $(CURDIR)/$(TILE_BUILD)/flow
TILE_RESULTS := $(TILE_WORK)/results/asap7/cps_tile/base
TILE_CONFIG  := flow/cps_tile/config.mk
TILE_HOOKS   := $(filter-out %/report_place.tcl %/picture.tcl,$(wildcard flow/cps_tile/*.tcl)) $(TILE_CONFIG)
TILE_LIBS    := $(foreach vt,RVT LVT SLVT, \
                    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
                $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# The stock flow takes the synthesized netlist as its first result, and -o
# keeps it from rebuilding that file with its own synthesis.
TILE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_WORK) \
            -o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc

# ----------------------------------------------------------------------------
# Tile: synthesis
# ----------------------------------------------------------------------------
synth-tile: $(TILE_SYNTH)/cps_tile.v

$(TILE_SYNTH)/cps_tile.v: $(TILE_RTL) constraints/cps_tile.sdc tools/synth.tcl
	@test -n "$(TILE_RTL)" || (echo "no tile sources in designs/cps_tile.json"; exit 1)
	$(call synthesize,cps_tile,$(TILE_RTL),constraints/cps_tile.sdc,$(TILE_SYNTH),fakeram_256x64)

# ----------------------------------------------------------------------------
# Tile: floorplan and placement
# ----------------------------------------------------------------------------
floorplan-tile: $(TILE_BUILD)/floorplan.done
place-tile: $(TILE_BUILD)/place.done

$(TILE_BUILD)/floorplan.done: $(TILE_SYNTH)/cps_tile.v constraints/cps_tile.sdc $(TILE_HOOKS)
	rm -rf $(TILE_RESULTS) $(TILE_WORK)/logs $(TILE_WORK)/reports
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_SYNTH)/cps_tile.v $(TILE_RESULTS)/1_2_yosys.v
	cp constraints/cps_tile.sdc $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_FLOW) floorplan
	touch $@

$(TILE_BUILD)/place.done: $(TILE_BUILD)/floorplan.done
	rm -f $(TILE_RESULTS)/3_*
	$(TILE_FLOW) place
	touch $@

# ----------------------------------------------------------------------------
# Tile: placed reports, checks and picture
# ----------------------------------------------------------------------------
report-tile: $(TILE_PLACE)/checks.txt

$(TILE_PLACE)/checks.txt: $(TILE_BUILD)/place.done flow/cps_tile/report_place.tcl
	mkdir -p $(TILE_PLACE)
	TILE_RESULTS=$(TILE_RESULTS) TILE_OUT=$(TILE_PLACE) \
	    $(call route_script,flow/cps_tile/report_place.tcl,$(TILE_PLACE)/report.log)
	$(call sdc_clean,$(TILE_PLACE)/report.log)
	cat $(TILE_PLACE)/timing_summary.txt

image-tile: runs/img/cps_tile_place.png

runs/img/cps_tile_place.png: $(TILE_PLACE)/checks.txt flow/cps_tile/picture.tcl
	mkdir -p runs/img
	TILE_DEF=$(TILE_PLACE)/cps_tile_place.def TILE_IMAGE=$(CURDIR)/$(TILE_PLACE)/picture.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/cps_tile/picture.tcl \
	    > $(TILE_PLACE)/picture.log 2>&1
	convert $(TILE_PLACE)/picture.png -resize 900x -colors 32 PNG8:$@

# ----------------------------------------------------------------------------
# Tile: floorplan and scan targets
# ----------------------------------------------------------------------------
check-floorplan: $(TILE_PLACE)/checks.txt scripts/check_floorplan.py
	python3 scripts/check_floorplan.py --def $(TILE_PLACE)/cps_tile_place.def \
	    --config $(TILE_CONFIG) --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	    $(foreach flavor,R L SL,--cell-lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)

# A wrong settings file must make the check fail.
check-floorplan-bad: $(TILE_PLACE)/checks.txt scripts/check_floorplan.py
	! python3 scripts/check_floorplan.py --def $(TILE_PLACE)/cps_tile_place.def \
	    --config tests/cases/check_floorplan_bad_config.mk \
	    --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	    $(foreach flavor,R L SL,--cell-lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)

# ----------------------------------------------------------------------------
# Tile: sign-off before routing, equivalence
# ----------------------------------------------------------------------------
early-tile: $(TILE_PLACE)/checks.txt
	signoff run signoff/cps_tile.toml --early $(TILE_PLACE)/cps_tile_place.def

eqcheck-tile: $(TILE_PLACE)/checks.txt
	$(call equivalence,cps_tile,$(TILE_RTL),$(TILE_PLACE)/cps_tile_place.v,$(TILE_SYNTH)/stages,$(TILE_BUILD)/equivalence,$(TILE_LIBS))

clean-tile:
	rm -rf $(TILE_BUILD)/synth $(TILE_BUILD)/flow $(TILE_BUILD)/place $(TILE_BUILD)/equivalence \
	    $(TILE_BUILD)/*.done
