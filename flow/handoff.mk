# ============================================================================
# handoff.mk : views of both levels for chip integration
# ============================================================================

.PHONY: handoff check-handoff-lef-bad handoff-sdc-bad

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
HANDOFF_MODES      := func shift
PYTHON_EXE         ?= python3

HANDOFF_TILE_DB    := $(abspath build/cps_tile)/flow/results/asap7/cps_tile/base/6_final.odb
HANDOFF_TILE_FINAL := $(abspath build/cps_tile)/final
HANDOFF_TOP_DB      := $(TOP_RESULTS)/6_final.odb
HANDOFF_TOP_FINAL   := $(abspath $(TOP_FINAL))
HANDOFF_TOP_SIGNOFF := cps_top
HANDOFF_RCX_RULES  := $(PLATFORM_DIR)/rcx_patterns.rules

# Plain constraints: one file for each level, mode and corner
HANDOFF_SESSIONS := $(foreach design,cps_tile cps_top,$(foreach mode,$(HANDOFF_MODES), \
                        $(foreach corner,$(HANDOFF_CORNERS),$(design)_$(mode)_$(corner))))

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
                 $(foreach session,$(HANDOFF_SESSIONS),sdc/$(session).sdc) sdc/timing_check.txt \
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
# Layout, libraries and abstracts of the OpenROAD sessions
# ----------------------------------------------------------------------------
# The parasitics and the plain constraints are made in OpenROAD, the program
# of the sign-off command's sessions, at the steps where the router was seen
# to give other results (see the notes at each step).
HANDOFF_OPENROAD ?= openroad

# $(call handoff_openroad,SCRIPT,LOG): an OpenROAD-command script in OpenROAD itself
define handoff_openroad
$(HANDOFF_OPENROAD) -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 || (tail -30 $(2); exit 1)
endef

HANDOFF_DEF_cps_tile := $(HANDOFF_TILE_FINAL)/cps_tile.def
HANDOFF_DEF_cps_top  := $(HANDOFF_TOP_FINAL)/cps_top.def

HANDOFF_MACRO_LEFS_cps_tile := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
HANDOFF_MACRO_LEFS_cps_top  := $(foreach macro,fakeram7_256x256 fakeram_256x128 fakeram7_128x64, \
                                   $(PLATFORM_DIR)/lef/$(macro).lef) $(HANDOFF_OUT)/lef/cps_tile.lef

# The sessions of the plain SDC read the libraries of the sign-off command's
# sessions in its order: the kit's, with the sequential ones mended as below,
# the memories of both levels, and the tile's view at the top.
HANDOFF_LIBERTY     := $(HANDOFF_WORK)/liberty
HANDOFF_MEMORY_LIBS := $(foreach macro,fakeram7_256x256 fakeram_256x128 fakeram7_128x64 fakeram_256x64, \
                           $(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# $(call handoff_libs,DESIGN,CORNER)
handoff_libs = $(foreach vt,RVT LVT SLVT, \
                   $(foreach group,AO_$(vt)_$(HANDOFF_PROCESS_$(2))_nldm_211120 INVBUF_$(vt)_$(HANDOFF_PROCESS_$(2))_nldm_220122 \
                       OA_$(vt)_$(HANDOFF_PROCESS_$(2))_nldm_211120,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib.gz) \
                   $(HANDOFF_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(HANDOFF_PROCESS_$(2))_nldm_220123.lib \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(HANDOFF_PROCESS_$(2))_nldm_211120.lib.gz) \
               $(HANDOFF_MEMORY_LIBS) $(if $(filter cps_top,$(1)),$(HANDOFF_OUT)/lib/cps_tile_$(2).lib)

# The kit's clock gates pass no rising clock edge to the timer when scan_en
# is held high, as in shift mode. The sign-off command's timer mends the
# sequential libraries, and so does scripts/handoff/clock_gate_lib.py.
# Unmended, the tile's shift mode finds a mean clock arrival 1.4 ps lower and
# another reference register, which moves its setup slack by 1.6 ps at slow
# and 2.6 ps at fast.
$(HANDOFF_LIBERTY)/asap7sc7p5t_SEQ_%.lib: $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_%.lib scripts/handoff/clock_gate_lib.py
	mkdir -p $(@D)
	python3 scripts/handoff/clock_gate_lib.py $< $@

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Each level is extracted again from its routed DEF by OpenROAD's extractor,
# with the kit's rules and via resistances, as the sign-off command extracts
# it, so that the hand-off times as the sign-off did. The router's own
# extraction differs by up to 3.4 fF a net on the tile, and moves the tile's
# worst setup slack by 4.8 ps. The kit's rules hold one RC model, so the SPEF
# of every corner is a copy of that one extraction. The check fails once the
# rules hold more than one model.

# $(call handoff_extraction,DESIGN)
define handoff_extraction
$(HANDOFF_WORK)/$(1)/$(1).spef: $(HANDOFF_DEF_$(1)) $(HANDOFF_MACRO_LEFS_$(1)) $(HANDOFF_RCX_RULES) scripts/handoff/extract.tcl
	mkdir -p $$(@D)
	EXTRACT_DESIGN=$(1) EXTRACT_DEF=$(HANDOFF_DEF_$(1)) EXTRACT_MACRO_LEFS="$(HANDOFF_MACRO_LEFS_$(1))" \
	EXTRACT_RULES=$(HANDOFF_RCX_RULES) EXTRACT_OUT=$$@ \
	    $$(call handoff_openroad,scripts/handoff/extract.tcl,$$(@D)/extract.log)

$(HANDOFF_OUT)/spef/$(1)_%.spef: $(HANDOFF_WORK)/$(1)/$(1).spef $(HANDOFF_RCX_RULES) scripts/handoff/check_views.py
	mkdir -p $$(@D)
	cp $$< $$@
	python3 scripts/handoff/check_views.py spef $$@ $$< --design $(1) --rules $(HANDOFF_RCX_RULES)
	$$(call handoff_record,$$@)
endef

$(foreach design,cps_tile cps_top,$(eval $(call handoff_extraction,$(design))))

# ----------------------------------------------------------------------------
# Constraints and port budgets
# ----------------------------------------------------------------------------
# The project's SDC counts port delays from the mean clock arrival through
# the sign-off command's clock-arrival procedures. Each plain SDC is that
# file read once on the routed level at one corner, and written back by
# write_sdc with the reference pins, propagated clocks and delays resolved.
# The procedures run in OpenROAD, as in the sign-off command's sessions,
# because the router's own session of them names other reference pins (1.4
# ps on the tile's worst setup slack) and its write_sdc drops the macros'
# cell-delay derates.
HANDOFF_SDC_cps_tile_func  := constraints/cps_tile.sdc
HANDOFF_SDC_cps_tile_shift := constraints/cps_tile_shift.sdc
HANDOFF_SDC_cps_top_func   := constraints/cps_top.sdc
HANDOFF_SDC_cps_top_shift  := constraints/cps_top_shift.sdc

# $(call handoff_plain_sdc,DESIGN,MODE,CORNER)
define handoff_plain_sdc
$(HANDOFF_OUT)/sdc/$(1)_$(2)_$(3).sdc: $(HANDOFF_SDC_$(1)_$(2)) $(HANDOFF_DEF_$(1)) $(HANDOFF_WORK)/$(1)/$(1).spef \
        $(HANDOFF_MACRO_LEFS_$(1)) $(call handoff_libs,$(1),$(3)) scripts/handoff/plain_sdc.tcl
	mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)
	PLAIN_DESIGN=$(1) PLAIN_MODE=$(2) PLAIN_CORNER=$(3) PLAIN_SDC=$(HANDOFF_SDC_$(1)_$(2)) PLAIN_ROOT=$(CURDIR) \
	PLAIN_DEF=$(HANDOFF_DEF_$(1)) PLAIN_SPEF=$(HANDOFF_WORK)/$(1)/$(1).spef \
	PLAIN_MACRO_LEFS="$(HANDOFF_MACRO_LEFS_$(1))" PLAIN_LIBS="$(call handoff_libs,$(1),$(3))" \
	PLAIN_RAW=$(HANDOFF_WORK)/$(1)/$(2)_$(3)_written.sdc PLAIN_OUT=$$@ \
	    $$(call handoff_openroad,scripts/handoff/plain_sdc.tcl,$(HANDOFF_WORK)/$(1)/plain_$(2)_$(3).log)
	$$(call sdc_clean,$(HANDOFF_WORK)/$(1)/plain_$(2)_$(3).log)
	! grep -n -E "/opt/signoff|at_mean_arrival|mean_clock_arrival|^ *source " $$@
	grep -q -- "-reference_pin" $$@
	$$(call handoff_record,$$@)
endef

$(foreach design,cps_tile cps_top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_plain_sdc,$(design),$(mode),$(corner))))))

# ----------------------------------------------------------------------------
# Plain constraints against the sign-off slack
# ----------------------------------------------------------------------------
# Each plain SDC is timed with the hand-off netlist, SPEF and Liberty and the
# abstracts alone, in a session of its own. The session names every file
# that it reads, and a file of the sign-off command in its log fails the
# rule. In OpenROAD, the sign-off command's timer, the worst setup and hold
# slack and paths must be those of the sign-off command's report that names
# the same DEF by checksum, within the limit. The router's session is listed
# beside it and not held to the limit, because the router's delay calculation
# alone puts the top's worst setup path 1.25 ps from OpenROAD's, with the
# sign-off command's own constraints too.
HANDOFF_SDC_LIMIT      := 1
HANDOFF_TIMING_REPORTS ?= build/signoff/*/report.json
HANDOFF_SDC_TIMING     := $(HANDOFF_WORK)/sdc_timing
HANDOFF_KIT_LEFS       := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                          $(sort $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef))

# $(call handoff_sdc_session,DESIGN,CORNER,SDC,FOLDER,RUNNER): RUNNER is handoff_openroad or route_script
define handoff_sdc_session
mkdir -p $(4)
TIMING_DESIGN=$(1) TIMING_CORNER=$(2) TIMING_SDC=$(3) TIMING_OUT=$(4) TIMING_NETLIST=$(HANDOFF_OUT)/verilog/$(1).v \
TIMING_SPEF=$(HANDOFF_OUT)/spef/$(1)_$(2).spef TIMING_LIBS="$(call handoff_libs,$(1),$(2))" \
TIMING_LEFS="$(HANDOFF_KIT_LEFS) $(HANDOFF_MACRO_LEFS_$(1))" \
    $(call $(5),scripts/handoff/sdc_timing.tcl,$(4)/timing.log)
$(call sdc_clean,$(4)/timing.log)
! grep -n /opt/signoff $(4)/timing.log
# The session prints the path with links resolved, and build/ is a link;
# the shell resolves it, since the file may be written in the same recipe.
grep -q -e "^reading $(abspath $(3))$$" -e "^reading $$(realpath -m $(3))$$" $(4)/timing.log
! grep -n "STA-0345" $(4)/timing.log
endef

# $(call handoff_session_words,SESSION): DESIGN MODE CORNER of DESIGN_MODE_CORNER
handoff_session_words = cps_$(wordlist 2,4,$(subst _, ,$(1)))

# $(call handoff_sdc_check,OUT,SESSIONS,ROUTER_SESSIONS)
define handoff_sdc_check
python3 scripts/handoff/timing_check.py --out $(1) --reports $(foreach pattern,$(HANDOFF_TIMING_REPORTS),'$(pattern)') \
    $(foreach design,$(sort $(foreach session,$(2),cps_$(word 2,$(subst _, ,$(session))))), \
        --database $(design) $(HANDOFF_DEF_$(design))) --limit-ps $(HANDOFF_SDC_LIMIT) \
    --name cps_top $(HANDOFF_TOP_SIGNOFF) \
    $(foreach session,$(2),--session $(call handoff_session_words,$(session)) $(HANDOFF_SDC_TIMING)/$(session)) \
    $(foreach session,$(3),--router $(call handoff_session_words,$(session)) $(HANDOFF_SDC_TIMING)/$(session)_router)
endef

# $(call handoff_sdc_timing,DESIGN,MODE,CORNER)
define handoff_sdc_timing
HANDOFF_SDC_INPUTS_$(1)_$(2)_$(3) := $(HANDOFF_OUT)/sdc/$(1)_$(2)_$(3).sdc $(HANDOFF_OUT)/verilog/$(1).v \
    $(HANDOFF_OUT)/spef/$(1)_$(3).spef $(call handoff_libs,$(1),$(3)) $(HANDOFF_MACRO_LEFS_$(1)) \
    scripts/handoff/sdc_timing.tcl

$(HANDOFF_SDC_TIMING)/$(1)_$(2)_$(3)/timing.log: $$(HANDOFF_SDC_INPUTS_$(1)_$(2)_$(3))
	$$(call handoff_sdc_session,$(1),$(3),$(HANDOFF_OUT)/sdc/$(1)_$(2)_$(3).sdc,$$(@D),handoff_openroad)

$(HANDOFF_SDC_TIMING)/$(1)_$(2)_$(3)_router/timing.log: $$(HANDOFF_SDC_INPUTS_$(1)_$(2)_$(3))
	$$(call handoff_sdc_session,$(1),$(3),$(HANDOFF_OUT)/sdc/$(1)_$(2)_$(3).sdc,$$(@D),route_script)
endef

$(foreach design,cps_tile cps_top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_sdc_timing,$(design),$(mode),$(corner))))))

# The table stays in the work folder when the check fails.
$(HANDOFF_OUT)/sdc/timing_check.txt: $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_SDC_TIMING)/$(session)/timing.log \
                                         $(HANDOFF_SDC_TIMING)/$(session)_router/timing.log) \
                                     scripts/handoff/timing_check.py $(wildcard $(HANDOFF_TIMING_REPORTS))
	$(call handoff_sdc_check,$(HANDOFF_WORK)/timing_check.txt,$(HANDOFF_SESSIONS),$(HANDOFF_SESSIONS))
	mkdir -p $(@D)
	cp $(HANDOFF_WORK)/timing_check.txt $@
	$(call handoff_record,$@)

# The tile's functional SDC at slow, with every input's late delay 50 ps
# later, must fail the check. Before release 1.2's run 020 the worst setup
# path started at a port and only that port was moved by 10 ps; the tile's
# worst setup path now runs between registers (13.5 ps), and its worst input
# path keeps 24.3 ps at SS, so that path becomes the worst at -25.7 ps.
handoff-sdc-bad: $(HANDOFF_WORK)/sdc_bad.checked

HANDOFF_SDC_BAD         := $(HANDOFF_WORK)/sdc_bad
HANDOFF_SDC_BAD_SESSION := $(HANDOFF_SDC_TIMING)/cps_tile_func_slow_bad

$(HANDOFF_WORK)/sdc_bad.checked: $(HANDOFF_OUT)/sdc/timing_check.txt $(HANDOFF_OUT)/sdc/cps_tile_func_slow.sdc \
                                 scripts/handoff/sdc_timing.tcl scripts/handoff/timing_check.py
	rm -rf $(HANDOFF_SDC_BAD) $(HANDOFF_SDC_BAD_SESSION)
	mkdir -p $(HANDOFF_SDC_BAD)
	awk '/^set_input_delay / && / -max / { $$2 = sprintf("%.4f", $$2 + 50) } { print }' \
	    $(HANDOFF_OUT)/sdc/cps_tile_func_slow.sdc > $(HANDOFF_SDC_BAD)/cps_tile_func_slow.sdc
	test $$(diff $(HANDOFF_OUT)/sdc/cps_tile_func_slow.sdc $(HANDOFF_SDC_BAD)/cps_tile_func_slow.sdc | grep -c "^>") -gt 0
	$(call handoff_sdc_session,cps_tile,slow,$(HANDOFF_SDC_BAD)/cps_tile_func_slow.sdc,$(HANDOFF_SDC_BAD_SESSION),handoff_openroad)
	! $(call handoff_sdc_check,$(HANDOFF_SDC_BAD)/timing_check.txt,cps_tile_func_slow_bad) > $(HANDOFF_SDC_BAD)/check.log
	grep "^FAIL  cps_tile func slow setup: .* at sign-off, -[0-9.]* ps$$" $(HANDOFF_SDC_BAD)/timing_check.txt
	grep "^SDC-TIMING FAIL" $(HANDOFF_SDC_BAD)/timing_check.txt
	touch $@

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
	$(MAKE) --no-print-directory flat-timing FLAT_OUT=$(HANDOFF_OUT)/timing \
	    FLAT_TOP_NETLIST=$(HANDOFF_TOP_FINAL)/cps_top.v FLAT_TOP_SPEF=$(HANDOFF_TOP_FINAL)/cps_top.spef \
	    FLAT_TILE_NETLIST=$(HANDOFF_TILE_FINAL)/cps_tile.v FLAT_TILE_SPEF=$(HANDOFF_TILE_FINAL)/cps_tile.spef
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
                             $(HANDOFF_WORK)/flat.done $(HANDOFF_WORK)/lef_bad.checked $(HANDOFF_WORK)/sdc_bad.checked \
                             scripts/handoff/manifest.py \
                             runs/index.rst $(wildcard $(HANDOFF_SIGNOFF_REPORTS))
	python3 scripts/handoff/manifest.py --out $(HANDOFF_OUT) --index runs/index.rst --commits $(HANDOFF_WORK)/commits.txt \
	    $(foreach run,$(HANDOFF_RUNS),--run $(run)) --signoff-reports '$(HANDOFF_SIGNOFF_REPORTS)' \
	    --name cps_top $(HANDOFF_TOP_SIGNOFF) \
	    $(call handoff_database,cps_tile,$(HANDOFF_TILE_FINAL)) $(call handoff_database,cps_top,$(HANDOFF_TOP_FINAL)) \
	    --expect $(HANDOFF_VIEWS) timing budget/version1
	cat $(HANDOFF_OUT)/README.txt

.DEFAULT_GOAL := $(handoff_default_goal)
