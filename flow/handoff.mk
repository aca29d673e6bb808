# ============================================================================
# handoff.mk : views of both levels for chip integration
# ============================================================================

.PHONY: handoff check-handoff-lef-bad

# The default goal stays with the root Makefile's first target, which comes
# after this file.
handoff_default_goal := $(.DEFAULT_GOAL)

# ----------------------------------------------------------------------------
# Folders and databases
# ----------------------------------------------------------------------------
# The databases are named by their absolute paths, for which no layout rule
# exists, so a hand-off never starts a layout run. A database that changes
# makes every view of it again. HANDOFF_RUNS (such as "cps_top=120") names
# a run where the run index has not recorded it yet.
HANDOFF_OUT        ?= build/handoff
HANDOFF_WORK       := $(HANDOFF_OUT)/work
HANDOFF_RUNS       ?=
HANDOFF_CORNERS    := slow typical fast
PYTHON_EXE         ?= python3

HANDOFF_TILE_DB    := $(abspath build/cps_tile)/flow/results/asap7/cps_tile/base/6_final.odb
HANDOFF_TILE_FINAL := $(abspath build/cps_tile)/final
HANDOFF_TOP_DB     := $(TOP_RESULTS)/6_final.odb
HANDOFF_TOP_FINAL  := $(abspath $(TOP_FINAL))
HANDOFF_RCX_RULES  := $(PLATFORM_DIR)/rcx_patterns.rules

HANDOFF_PROCESS_slow    := SS
HANDOFF_PROCESS_typical := TT
HANDOFF_PROCESS_fast    := FF

# Every routing layer that a level uses is blocked over its whole outline.
HANDOFF_TILE_LAYERS := M1 M2 M3 M4 M5 M6
HANDOFF_TOP_LAYERS  := M1 M2 M3 M4 M5 M6 M7 M8 M9

HANDOFF_VIEWS := gds/cps_tile.gds gds/cps_top.gds lef/cps_tile.lef lef/cps_top.lef \
                 $(foreach design,cps_tile cps_top,$(foreach corner,$(HANDOFF_CORNERS), \
                     lib/$(design)_$(corner).lib spef/$(design)_$(corner).spef)) \
                 verilog/cps_tile.v verilog/cps_tile_pg.v verilog/cps_top.v verilog/cps_top_pg.v \
                 sdc/cps_top.sdc sdc/cps_top_shift.sdc sdc/cps_tile.sdc sdc/cps_tile_shift.sdc \
                 budget/cps_tile_budget_v1.sdc budget/cps_tile_shift_budget_v1.sdc \
                 budget/cps_tile_budget_v2.sdc budget/cps_tile_shift_budget_v2.sdc budget/port_windows.txt

# $(call handoff_kit_lib,CORNER): a kit library of the corner, for its voltage and temperature
handoff_kit_lib = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_$(HANDOFF_PROCESS_$(1))_nldm_220123.lib

# $(call handoff_record,FILE or FOLDER/): the commit that made it, for the manifest
define handoff_record
mkdir -p $(HANDOFF_WORK)
echo "$(patsubst $(HANDOFF_OUT)/%,%,$(1)) $$(git rev-parse HEAD)$$(git status --porcelain | grep -q . && echo -dirty)" \
    >> $(HANDOFF_WORK)/commits.txt
endef

handoff: $(HANDOFF_OUT)/MANIFEST.txt

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The top's GDS is the flow's merge with the tile's GDS, copied as it is.
# Its check finds the tile's cells once, placed four times as in the DEF. A
# GDS older than its DEF belongs to an earlier layout and is refused.
$(HANDOFF_OUT)/gds/cps_tile.gds: $(HANDOFF_TILE_FINAL)/cps_tile.gds $(HANDOFF_TILE_FINAL)/cps_tile.def \
                                 scripts/handoff/check_views.py
	test ! $< -ot $(HANDOFF_TILE_FINAL)/cps_tile.def
	mkdir -p $(@D)
	cp $< $@
	$(PYTHON_EXE) scripts/handoff/check_views.py gds $@ --design cps_tile --outline-def $(HANDOFF_TILE_FINAL)/cps_tile.def
	$(call handoff_record,$@)

$(HANDOFF_OUT)/gds/cps_top.gds: $(HANDOFF_TOP_FINAL)/cps_top.gds $(HANDOFF_TOP_FINAL)/cps_top.def \
                                $(HANDOFF_OUT)/gds/cps_tile.gds scripts/handoff/check_views.py
	test ! $< -ot $(HANDOFF_TOP_FINAL)/cps_top.def
	mkdir -p $(@D)
	cp $< $@
	$(PYTHON_EXE) scripts/handoff/check_views.py gds $@ --design cps_top --outline-def $(HANDOFF_TOP_FINAL)/cps_top.def \
	    --block cps_tile $(HANDOFF_OUT)/gds/cps_tile.gds
	$(call handoff_record,$@)

# ----------------------------------------------------------------------------
# Tile abstract and timing views
# ----------------------------------------------------------------------------
# Each view reads its SDC less the set_driving_cell lines, because the
# timing model would count the driver into every arc from a clock port.
$(HANDOFF_WORK)/%_views.sdc: constraints/%.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@
	grep -q create_clock $@

# $(call handoff_tile_view,CORNER): the flow's own views script, one corner a session
define handoff_tile_view
mkdir -p $(HANDOFF_WORK)/cps_tile
VIEW_CORNER=$(1) VIEW_OUT=$(HANDOFF_WORK)/cps_tile VIEW_DB=$(HANDOFF_TILE_DB) \
VIEW_SDC=$(HANDOFF_WORK)/cps_tile_views.sdc VIEW_CLOCKS=propagated VIEW_SPEF=$(HANDOFF_TILE_FINAL)/cps_tile.spef \
    $(call route_script,flow/cps_tile/views.tcl,$(HANDOFF_WORK)/cps_tile/views_$(1).log)
$(call sdc_clean,$(HANDOFF_WORK)/cps_tile/views_$(1).log)
endef

HANDOFF_TILE_VIEW_INPUTS := $(HANDOFF_TILE_DB) $(HANDOFF_TILE_FINAL)/cps_tile.spef \
                            $(HANDOFF_WORK)/cps_tile_views.sdc flow/cps_tile/views.tcl

# The sessions' views stay in the work folder, so that a later run does not
# make them again only because they are gone.
.SECONDARY: $(foreach design,cps_tile cps_top,$(foreach corner,$(HANDOFF_CORNERS), \
                $(HANDOFF_WORK)/$(design)/$(design)_$(corner).lib))

$(HANDOFF_WORK)/cps_tile/cps_tile.lef $(HANDOFF_WORK)/cps_tile/cps_tile_slow.lib &: $(HANDOFF_TILE_VIEW_INPUTS)
	$(call handoff_tile_view,slow)

$(HANDOFF_WORK)/cps_tile/cps_tile_%.lib: $(HANDOFF_TILE_VIEW_INPUTS)
	$(call handoff_tile_view,$*)

$(HANDOFF_OUT)/lef/cps_tile.lef: $(HANDOFF_WORK)/cps_tile/cps_tile.lef $(HANDOFF_TILE_FINAL)/cps_tile.def \
                                 scripts/handoff/check_views.py
	python3 scripts/handoff/check_views.py lef $< --design cps_tile --outline-def $(HANDOFF_TILE_FINAL)/cps_tile.def \
	    --covered $(HANDOFF_TILE_LAYERS)
	mkdir -p $(@D)
	cp $< $@
	$(call handoff_record,$@)

$(HANDOFF_OUT)/lib/cps_tile_%.lib: $(HANDOFF_WORK)/cps_tile/cps_tile_%.lib scripts/handoff/check_views.py
	python3 scripts/handoff/check_views.py liberty --cell cps_tile --view $* $< $(call handoff_kit_lib,$*)
	mkdir -p $(@D)
	cp $< $@
	$(call handoff_record,$@)

# ----------------------------------------------------------------------------
# Top abstract
# ----------------------------------------------------------------------------
# The abstract blocks every used layer over the bounding box, and
# scripts/handoff/top_lef.py cuts it to the L and adds the outline as an
# OVERLAP polygon, since SIZE gives only the bounding box.
$(HANDOFF_WORK)/cps_top/cps_top_abstract.lef $(HANDOFF_WORK)/cps_top/cps_top_outline.txt &: \
        $(HANDOFF_TOP_DB) scripts/handoff/top_abstract.tcl
	mkdir -p $(HANDOFF_WORK)/cps_top
	ABSTRACT_DB=$(HANDOFF_TOP_DB) ABSTRACT_OUT=$(HANDOFF_WORK)/cps_top \
	    $(call route_script,scripts/handoff/top_abstract.tcl,$(HANDOFF_WORK)/cps_top/abstract.log)

$(HANDOFF_OUT)/lef/cps_top.lef: $(HANDOFF_WORK)/cps_top/cps_top_abstract.lef $(HANDOFF_WORK)/cps_top/cps_top_outline.txt \
                                $(HANDOFF_TOP_FINAL)/cps_top.def scripts/handoff/top_lef.py scripts/handoff/check_views.py
	mkdir -p $(@D)
	python3 scripts/handoff/top_lef.py --lef $< --outline $(HANDOFF_WORK)/cps_top/cps_top_outline.txt --out $@
	python3 scripts/handoff/check_views.py lef $@ --design cps_top --outline-def $(HANDOFF_TOP_FINAL)/cps_top.def \
	    --covered $(HANDOFF_TOP_LAYERS)
	$(call handoff_record,$@)

# A copy with an M5 obstruction in the notch must fail the check.
check-handoff-lef-bad: $(HANDOFF_WORK)/lef_bad.checked

$(HANDOFF_WORK)/lef_bad.checked: $(HANDOFF_OUT)/lef/cps_top.lef scripts/handoff/check_views.py
	sed '/^  OBS/,/^  END/ s/^\(    LAYER M5 ;\)$$/\1\n     RECT  600 200 610 210 ;/' $< > $(HANDOFF_WORK)/cps_top_bad.lef
	! cmp -s $< $(HANDOFF_WORK)/cps_top_bad.lef
	! python3 scripts/handoff/check_views.py lef $(HANDOFF_WORK)/cps_top_bad.lef --design cps_top \
	    --outline-def $(HANDOFF_TOP_FINAL)/cps_top.def > $(HANDOFF_WORK)/lef_bad.log
	grep "FAIL .*OBS on M5 (600.000 200.000 610.000 210.000) enters the notch" $(HANDOFF_WORK)/lef_bad.log
	touch $@

# ----------------------------------------------------------------------------
# Top timing views
# ----------------------------------------------------------------------------
# The top's view of a corner links the tile's view of the same corner, and
# its log names the library that times each tile.
$(HANDOFF_WORK)/cps_top/cps_top_%.lib: $(HANDOFF_TOP_DB) $(HANDOFF_TOP_FINAL)/cps_top.spef \
                                       $(HANDOFF_WORK)/cps_top_views.sdc $(HANDOFF_OUT)/lib/cps_tile_%.lib \
                                       scripts/handoff/top_views.tcl flow/cps_top/set_rc.tcl
	mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_OUT=$(@D) VIEW_DB=$(HANDOFF_TOP_DB) VIEW_SDC=$(HANDOFF_WORK)/cps_top_views.sdc \
	VIEW_SPEF=$(HANDOFF_TOP_FINAL)/cps_top.spef VIEW_TILE_LIB=$(HANDOFF_OUT)/lib/cps_tile_$*.lib \
	    $(call route_script,scripts/handoff/top_views.tcl,$(@D)/views_$*.log)
	$(call sdc_clean,$(@D)/views_$*.log)
	test $$(grep -c "^u_tile_.. timed from cps_tile_$*$$" $(@D)/views_$*.log) -eq 4

$(HANDOFF_OUT)/lib/cps_top_%.lib: $(HANDOFF_WORK)/cps_top/cps_top_%.lib scripts/handoff/check_views.py
	python3 scripts/handoff/check_views.py liberty --cell cps_top --view $* $< $(call handoff_kit_lib,$*)
	mkdir -p $(@D)
	cp $< $@
	$(call handoff_record,$@)

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# $(call handoff_netlists,DESIGN,DATABASE,FLOW_NETLIST,INSTANCE_COUNTS)
define handoff_netlists
mkdir -p $(HANDOFF_OUT)/verilog $(HANDOFF_WORK)/$(1)
NETLIST_DESIGN=$(1) NETLIST_OUT=$(HANDOFF_OUT)/verilog NETLIST_DB=$(2) \
    $(call route_script,scripts/handoff/netlists.tcl,$(HANDOFF_WORK)/$(1)/netlists.log)
python3 scripts/handoff/check_views.py verilog --design $(1) --netlist $(HANDOFF_OUT)/verilog/$(1).v \
    --pg-netlist $(HANDOFF_OUT)/verilog/$(1)_pg.v --flow-netlist $(3) $(4)
$(call handoff_record,$(HANDOFF_OUT)/verilog/$(1).v)
$(call handoff_record,$(HANDOFF_OUT)/verilog/$(1)_pg.v)
endef

$(HANDOFF_OUT)/verilog/cps_tile.v $(HANDOFF_OUT)/verilog/cps_tile_pg.v &: $(HANDOFF_TILE_DB) \
        $(HANDOFF_TILE_FINAL)/cps_tile.v scripts/handoff/netlists.tcl scripts/handoff/check_views.py
	$(call handoff_netlists,cps_tile,$(HANDOFF_TILE_DB),$(HANDOFF_TILE_FINAL)/cps_tile.v,--instances fakeram_256x64 8)

$(HANDOFF_OUT)/verilog/cps_top.v $(HANDOFF_OUT)/verilog/cps_top_pg.v &: $(HANDOFF_TOP_DB) \
        $(HANDOFF_TOP_FINAL)/cps_top.v scripts/handoff/netlists.tcl scripts/handoff/check_views.py
	$(call handoff_netlists,cps_top,$(HANDOFF_TOP_DB),$(HANDOFF_TOP_FINAL)/cps_top.v,--instances cps_tile 4)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit's extraction rules hold one RC model, so the SPEF of every corner
# is a copy of the flow's one extraction. The check fails once the rules
# hold more than one model.
$(HANDOFF_OUT)/spef/cps_tile_%.spef: $(HANDOFF_TILE_FINAL)/cps_tile.spef $(HANDOFF_RCX_RULES) scripts/handoff/check_views.py
	mkdir -p $(@D)
	cp $< $@
	python3 scripts/handoff/check_views.py spef $@ $< --design cps_tile --rules $(HANDOFF_RCX_RULES)
	$(call handoff_record,$@)

$(HANDOFF_OUT)/spef/cps_top_%.spef: $(HANDOFF_TOP_FINAL)/cps_top.spef $(HANDOFF_RCX_RULES) scripts/handoff/check_views.py
	mkdir -p $(@D)
	cp $< $@
	python3 scripts/handoff/check_views.py spef $@ $< --design cps_top --rules $(HANDOFF_RCX_RULES)
	$(call handoff_record,$@)

# ----------------------------------------------------------------------------
# Constraints and port budgets
# ----------------------------------------------------------------------------
$(HANDOFF_OUT)/sdc/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@
	$(call handoff_record,$@)

$(HANDOFF_OUT)/budget/%_budget_v1.sdc: constraints/%_budget_v1.sdc
	mkdir -p $(@D)
	cp $< $@
	$(call handoff_record,$@)

# Version 2 is the port section of each mode's SDC, from its ruled title to
# the end of the file, so it must hold every port delay of that SDC.
$(HANDOFF_OUT)/budget/%_budget_v2.sdc: constraints/%.sdc
	mkdir -p $(@D)
	printf '%s\n' "# $(@F): port budget version 2, the port section of $<" \
	    "# generated by make handoff" "" > $@
	awk '!keep && /^# -+$$/ { held = $$0; next } /^# Port budget.*version 2/ { keep = 1; print held } keep' $< >> $@
	test $$(grep -c "^set_\(input\|output\)_delay" $@) -gt 0
	test $$(grep -c "^set_\(input\|output\)_delay" $@) -eq $$(grep -c "^set_\(input\|output\)_delay" $<)
	$(call handoff_record,$@)

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
HANDOFF_FLAT_INPUTS := $(HANDOFF_TOP_FINAL)/cps_top.v $(HANDOFF_TILE_FINAL)/cps_tile.v \
                       $(HANDOFF_TOP_FINAL)/cps_top.spef $(HANDOFF_TILE_FINAL)/cps_tile.spef \
                       scripts/flat_timing.tcl $(wildcard constraints/*.sdc)

$(HANDOFF_WORK)/flat.done: $(HANDOFF_FLAT_INPUTS)
	$(MAKE) --no-print-directory flat-timing FLAT_OUT=$(HANDOFF_OUT)/timing
	$(call handoff_record,$(HANDOFF_OUT)/timing/)
	touch $@

# The slacks behind budget version 2 are measured again on these layouts:
# flat timing against version 1, and the windows that scripts/rebudget.py
# finds in its port tables. Layouts closed to version 2 break version 1, so
# a FLAT FAIL verdict is a result here. A session without a verdict fails.
HANDOFF_V1           := $(HANDOFF_WORK)/budget_v1
HANDOFF_V1_SDC_func  := constraints/cps_tile.sdc constraints/cps_tile_budget_v1.sdc
HANDOFF_V1_SDC_shift := constraints/cps_tile_shift.sdc constraints/cps_tile_shift_budget_v1.sdc

# $(call handoff_flat_v1,MODE,CORNER)
define handoff_flat_v1
( FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(HANDOFF_V1) FLAT_CLOCKS=propagated \
  FLAT_TOP_NETLIST=$(HANDOFF_TOP_FINAL)/cps_top.v FLAT_TILE_NETLIST=$(HANDOFF_TILE_FINAL)/cps_tile.v \
  FLAT_TOP_SPEF=$(HANDOFF_TOP_FINAL)/cps_top.spef FLAT_TILE_SPEF=$(HANDOFF_TILE_FINAL)/cps_tile.spef \
  FLAT_TOP_SDC=$(FLAT_TOP_SDC_$(1)) FLAT_TILE_SDC="$(HANDOFF_V1_SDC_$(1))" \
      $(call route_script,scripts/flat_timing.tcl,$(HANDOFF_V1)/flat_$(1)_$(2).log) ) > /dev/null \
    || grep "^FLAT FAIL" $(HANDOFF_V1)/flat_$(1)_$(2).log || (tail -30 $(HANDOFF_V1)/flat_$(1)_$(2).log; exit 1)
endef

$(HANDOFF_OUT)/budget/port_windows.txt: $(HANDOFF_FLAT_INPUTS) scripts/rebudget.py
	rm -rf $(HANDOFF_V1) $(HANDOFF_OUT)/budget/version1
	mkdir -p $(HANDOFF_V1) $(HANDOFF_OUT)/budget/version1
	$(call handoff_flat_v1,func,slow)
	$(call handoff_flat_v1,func,fast)
	$(call handoff_flat_v1,shift,slow)
	$(call handoff_flat_v1,shift,fast)
	cp $(HANDOFF_V1)/ports_*.txt $(HANDOFF_V1)/port_groups_*.txt $(HANDOFF_V1)/summary_*.txt $(HANDOFF_OUT)/budget/version1/
	test $$(ls $(HANDOFF_OUT)/budget/version1 | wc -l) -eq 12
	printf '%s\n' "# port_windows.txt, generated by make handoff with scripts/rebudget.py from the flat" \
	    "# port tables of these layouts against port budget version 1" > $@
	python3 scripts/rebudget.py --flat $(HANDOFF_V1) --mode func constraints/cps_tile.sdc \
	    --mode shift constraints/cps_tile_shift.sdc >> $@ || grep "no split that both levels meet" $@
	test $$(grep -c "outside delay in ps that both levels meet" $@) -eq 4
	$(call handoff_record,$@)
	$(call handoff_record,$(HANDOFF_OUT)/budget/version1/)

# ----------------------------------------------------------------------------
# Checks across views, README and manifest
# ----------------------------------------------------------------------------
# A level's clock-to-output delays must fall from the slow view to the fast
# one, and every view of a level must have the ports of its netlist.
define handoff_level_check
python3 scripts/handoff/check_views.py liberty --cell $(1) \
    $(foreach corner,$(HANDOFF_CORNERS),--view $(corner) $(HANDOFF_OUT)/lib/$(1)_$(corner).lib $(call handoff_kit_lib,$(corner)))
python3 scripts/handoff/check_views.py ports --design $(1) --netlist $(HANDOFF_OUT)/verilog/$(1).v \
    --lef $(HANDOFF_OUT)/lef/$(1).lef --liberty $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/lib/$(1)_$(corner).lib)
endef

$(HANDOFF_WORK)/views.checked: $(addprefix $(HANDOFF_OUT)/,$(HANDOFF_VIEWS)) scripts/handoff/check_views.py
	$(call handoff_level_check,cps_tile)
	$(call handoff_level_check,cps_top)
	touch $@

# The README marks the views of a layout that no whole sign-off run passed.
# A sign-off report speaks for a layout when it names that DEF by checksum.
HANDOFF_SIGNOFF_REPORTS := build/signoff/*/report.json

# $(call handoff_database,DESIGN,FINAL): DEF and GDS as the sign-off reports name them
handoff_database = --database $(1) $(patsubst $(CURDIR)/%,%,$(2))/$(1).def $(patsubst $(CURDIR)/%,%,$(2))/$(1).gds

$(HANDOFF_OUT)/MANIFEST.txt: $(addprefix $(HANDOFF_OUT)/,$(HANDOFF_VIEWS)) $(HANDOFF_WORK)/views.checked \
                             $(HANDOFF_WORK)/flat.done $(HANDOFF_WORK)/lef_bad.checked scripts/handoff/manifest.py \
                             runs/index.rst $(wildcard $(HANDOFF_SIGNOFF_REPORTS))
	python3 scripts/handoff/manifest.py --out $(HANDOFF_OUT) --index runs/index.rst --commits $(HANDOFF_WORK)/commits.txt \
	    $(foreach run,$(HANDOFF_RUNS),--run $(run)) --signoff-reports '$(HANDOFF_SIGNOFF_REPORTS)' \
	    $(call handoff_database,cps_tile,$(HANDOFF_TILE_FINAL)) $(call handoff_database,cps_top,$(HANDOFF_TOP_FINAL)) \
	    --expect $(HANDOFF_VIEWS) timing budget/version1
	cat $(HANDOFF_OUT)/README.txt

.DEFAULT_GOAL := $(handoff_default_goal)
