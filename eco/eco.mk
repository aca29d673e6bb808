# ============================================================================
# eco.mk : phase-offset ECO of the routed top (release 1.1)
# ============================================================================

.PHONY: eco-source eco-synth eco-cones eco-layout eco-repair eco-final eco-gds eco-image clean-eco

# The default goal stays with the root Makefile's first target, which comes
# after this file.
eco_default_goal := $(.DEFAULT_GOAL)

# The root Makefile includes this file ahead of its tile and check sections,
# so the folders that its prerequisites name are set here too, to the same
# values.
TILE_FINAL      ?= build/cps_tile/final
SCAN_SHIFT      ?= build/scan_shift
SCAN_CHAIN_LIST ?= $(CURDIR)/build/cps_tile/flow/reports/asap7/cps_tile/base/scan_chains.txt

ECO_PATCH   := eco/phase_offset.patch
ECO_BUILD   := build/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_SYNTH   := $(ECO_BUILD)/synth
ECO_LIBRARY := $(ECO_BUILD)/library
ECO_WORK    := $(abspath $(ECO_BUILD))/flow
ECO_RESULTS := $(ECO_WORK)/results/asap7/cps_top/base
ECO_REPORTS := $(ECO_WORK)/reports/asap7/cps_top/base
ECO_LOGS    := $(ECO_WORK)/logs/asap7/cps_top/base
ECO_FINAL   := $(ECO_BUILD)/final

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------
# The release's sources stay as they are. The patch applies to a copy, whose
# design file names the copied sources.
ECO_COPIED  := rtl model tb models designs tests
ECO_VECTORS := $(wildcard eco/vectors/*.hex)
ECO_INPUTS  := $(ECO_PATCH) eco/design_json.py $(ECO_VECTORS) \
               $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' 2>/dev/null)

eco-source: $(ECO_SRC)/patched.done

$(ECO_SRC)/patched.done: $(ECO_INPUTS)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	patch -s -d $(ECO_SRC) -p1 < $(ECO_PATCH)
	cp $(ECO_VECTORS) $(ECO_SRC)/tb/vectors/
	python3 eco/design_json.py --design $(ECO_SRC)/designs/cps_top.json --root $(ECO_SRC) \
	    --out $(ECO_SRC)/designs/cps_top.json
	touch $@

ECO_RTL = $(filter-out %/cps_tile.sv, \
            $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/designs/cps_top.json"))["files"]))'))

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The same script, constraints and tile view as the release's top, with the
# core clock tightened to 350 ps. At the real period synthesis maps the new
# carry-save term and its adder as ripple chains, which missed by up to 1 ns
# once copied into the routed top (run 125). At 450 ps the sum still kept a
# ripple of seven full adders, which left -54.9 ps after the repair on the
# routed layout; at 350 ps the cone is smaller (310 copied gates against 396)
# and the repaired layout met setup with 17.3 ps in hand (run 128). Only the
# changed registers' cones of this netlist enter the layout, and the sign-off
# equivalence check compares the layout with this netlist.
ECO_SYNTH_PERIOD ?= 350
eco-synth: $(ECO_SYNTH)/cps_top.v

$(ECO_SYNTH)/cps_top.v: private PLATFORM_DIR := $(abspath $(ECO_LIBRARY))
$(ECO_SYNTH)/cps_top.v: $(ECO_SRC)/patched.done constraints/cps_top.sdc tools/synth.tcl eco/eco.mk \
                        $(TILE_VIEWS)/cps_tile_slow_budget.lib
	rm -rf $(ECO_LIBRARY)
	mkdir -p $(ECO_LIBRARY)/lib/NLDM
	ln -s $(FLOW_HOME)/platforms/asap7/lib/NLDM/* $(ECO_LIBRARY)/lib/NLDM/
	ln -s $(abspath $(TILE_VIEWS)/cps_tile_slow_budget.lib) $(ECO_LIBRARY)/lib/NLDM/cps_tile.lib
	mkdir -p $(ECO_SYNTH)
	sed 's/^create_clock -name clk      -period 1000 /create_clock -name clk      -period $(ECO_SYNTH_PERIOD) /' \
	    constraints/cps_top.sdc > $(ECO_SYNTH)/cps_top.sdc
	grep -q "period $(ECO_SYNTH_PERIOD) " $(ECO_SYNTH)/cps_top.sdc
	$(call synthesize,cps_top,$(ECO_RTL),$(ECO_SYNTH)/cps_top.sdc,$(ECO_SYNTH),$(TOP_MACROS) cps_tile)

# ----------------------------------------------------------------------------
# Cones of the changed registers
# ----------------------------------------------------------------------------
ECO_LIBS = $(wildcard $(foreach group,AO OA INVBUF SIMPLE,$(foreach vt,RVT LVT SLVT, \
             $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))) \
           $(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
ECO_LEFS = $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
           $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(TILE_VIEWS)/cps_tile.lef

eco-cones: $(ECO_BUILD)/cones/eco_edits.tcl

$(ECO_BUILD)/cones/eco_edits.tcl: $(ECO_SYNTH)/cps_top.v $(TOP_FINAL)/cps_top.v $(TOP_FINAL)/cps_top.def \
                                  eco/eco_cones.py
	mkdir -p $(@D)
	PYTHONHASHSEED=0 python3 eco/eco_cones.py --new $(ECO_SYNTH)/cps_top.v --layout $(TOP_FINAL)/cps_top.v \
	    --def $(TOP_FINAL)/cps_top.def $(foreach lef,$(ECO_LEFS),--lef $(lef)) \
	    $(foreach lib,$(ECO_LIBS),--lib $(lib)) --tcl $@ --report $(@D)/cones.txt
	head -5 $(@D)/cones.txt

# ----------------------------------------------------------------------------
# Layout: from the release's routed database
# ----------------------------------------------------------------------------
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(ECO_WORK) TILE_VIEWS=$(abspath $(TILE_VIEWS)) \
           TILE_GDS=$(abspath $(TILE_GDS)) \
           -o $(ECO_RESULTS)/1_2_yosys.v -o $(ECO_RESULTS)/1_2_yosys.sdc

eco-layout: $(ECO_BUILD)/layout.done

$(ECO_BUILD)/layout.done: $(TOP_BUILD)/final.done $(ECO_BUILD)/cones/eco_edits.tcl eco/eco_layout.tcl
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/5_0_release.odb
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/5_0_release.sdc
	cp $(TOP_SYNTH)/cps_top.v $(ECO_RESULTS)/1_2_yosys.v
	cp constraints/cps_top.sdc $(ECO_RESULTS)/1_2_yosys.sdc
	ECO_EDITS=$(abspath $(ECO_BUILD)/cones/eco_edits.tcl) \
	    $(ECO_FLOW) run RUN_SCRIPT=$(abspath eco/eco_layout.tcl) RUN_LOG_NAME_STEM=5_eco_layout
	mv $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_eco_layout.odb
	mv $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_eco_layout.sdc
	cat $(ECO_REPORTS)/5_eco_layout.txt | grep -v "^placed"
	touch $@

# ----------------------------------------------------------------------------
# Timing repair on the routed ECO's extraction
# ----------------------------------------------------------------------------
# The stage reads the release's routed DEF for the names of its cells, which
# stay as they are; only the ECO's cells are sized, buffered or moved.
eco-repair: $(ECO_BUILD)/repair.done

$(ECO_BUILD)/repair.done: $(ECO_BUILD)/layout.done eco/eco_repair.tcl $(TOP_FINAL)/cps_top.def
	rm -f $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc $(ECO_REPORTS)/5_eco_repair.txt
	ECO_START_DEF=$(abspath $(TOP_FINAL)/cps_top.def) \
	    $(ECO_FLOW) run RUN_SCRIPT=$(abspath eco/eco_repair.tcl) RUN_LOG_NAME_STEM=5_eco_repair
	test -s $(ECO_RESULTS)/5_route.odb
	cat $(ECO_REPORTS)/5_eco_repair.txt
	touch $@

# ----------------------------------------------------------------------------
# Final views: the flow's fill, report and GDS steps
# ----------------------------------------------------------------------------
eco-final: $(ECO_BUILD)/final.done
eco-gds: $(ECO_FINAL)/cps_top.gds

$(ECO_BUILD)/final.done: $(ECO_BUILD)/repair.done flow/cps_top/final_rc.tcl
	rm -f $(ECO_RESULTS)/6_*
	$(ECO_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_report
	mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/cps_top.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/cps_top.v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_FINAL)/cps_top.spef
	STAGE_DB=$(ECO_RESULTS)/6_final.odb STAGE_OUT=$(ECO_FINAL) STAGE_PARASITICS=spef \
	STAGE_SPEF=$(ECO_RESULTS)/6_final.spef TILE_VIEWS=$(TILE_VIEWS) \
	    $(call route_script,flow/cps_top/report_stage.tcl,$(ECO_FINAL)/report.log)
	$(call sdc_clean,$(ECO_FINAL)/report.log)
	cat $(ECO_FINAL)/timing_summary.txt
	touch $@

$(ECO_FINAL)/cps_top.gds: $(ECO_BUILD)/final.done $(TILE_GDS) $(TILE_VIEWS)/cps_tile.lef
	rm -f $(ECO_WORK)/objects/asap7/cps_top/base/klayout.lyt $(ECO_RESULTS)/6_1_merged.gds $(ECO_RESULTS)/6_final.gds
	$(ECO_FLOW) do-gds
	cp $(ECO_RESULTS)/6_final.gds $@

eco-image: runs/img/cps_top_eco_route.png

runs/img/cps_top_eco_route.png: $(ECO_BUILD)/final.done flow/cps_top/route_picture.tcl
	mkdir -p runs/img
	TOP_DEF=$(ECO_FINAL)/cps_top.def TOP_IMAGE=$(abspath $(ECO_FINAL))/picture.png TILE_VIEWS=$(TILE_VIEWS) \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/cps_top/route_picture.tcl \
	    > $(ECO_FINAL)/picture.log 2>&1
	convert $(ECO_FINAL)/picture.png -resize 1000x -colors 32 PNG8:$@

clean-eco:
	rm -rf $(ECO_BUILD)

# ============================================================================
# Checks of the ECO netlist
# ============================================================================
.PHONY: check-eco-scan-shift check-eco-scan-shift-bad check-eco-scan-functional \
        check-eco-scan-functional-bad check-eco-reset-x check-eco-reset-x-bad check-eco-bench-bad

ECO_CHECKS := $(ECO_BUILD)/checks

# The top's own chains, traced through the ECO netlist, in the stitch
# report's form
$(ECO_CHECKS)/scan_chains.txt: $(ECO_BUILD)/final.done eco/scan_chains.py
	mkdir -p $(@D)
	python3 eco/scan_chains.py --netlist $(ECO_FINAL)/cps_top.v $(foreach lef,$(ECO_LEFS),--lef $(lef)) \
	    --chains 5 --out $@

$(ECO_CHECKS)/chain_lengths.txt: $(ECO_CHECKS)/scan_chains.txt $(SCAN_SHIFT)/chain_lengths.txt
	awk '$$1 == "chain" { print $$3 }' $< > $@
	test $$(wc -l < $@) -eq 5
	for tile in nw ne sw se; do cat $(SCAN_SHIFT)/chain_lengths.txt >> $@; done
	test $$(wc -l < $@) -eq 21

# The release's benches, pointed at the ECO netlist
$(ECO_CHECKS)/scan_shift_top_tb.sv: tb/scan_shift_top_tb.sv
	mkdir -p $(@D)
	sed 's|"build/scan_shift/top/chain_lengths.txt"|"$(ECO_CHECKS)/chain_lengths.txt"|' $< > $@
	grep -q '"$(ECO_CHECKS)/chain_lengths.txt"' $@

$(ECO_CHECKS)/scan_shift_top.f: tb/scan_shift_top.f
	mkdir -p $(@D)
	sed -e 's|^build/cps_top/final/cps_top.v$$|$(ECO_FINAL)/cps_top.v|' \
	    -e 's|^tb/scan_shift_top_tb.sv$$|$(ECO_CHECKS)/scan_shift_top_tb.sv|' $< > $@
	grep -q '^$(ECO_FINAL)/cps_top.v$$' $@
	grep -q '^$(ECO_CHECKS)/scan_shift_top_tb.sv$$' $@

check-eco-scan-shift: $(ECO_CHECKS)/scan_shift_top.f $(ECO_CHECKS)/scan_shift_top_tb.sv $(ECO_CHECKS)/chain_lengths.txt \
                      $(TILE_FINAL)/cps_tile.v $(SCAN_SHIFT)/cells/models.done tb/scan_shift_check.svh
	$(call simulate,$(ECO_CHECKS)/scan_shift_top.f,scan_shift_top_tb,1,$(ECO_CHECKS)/scan_shift.log)
	grep -E "^chain|SCAN-SHIFT" $(ECO_CHECKS)/scan_shift.log
	grep -q "SCAN-SHIFT PASS" $(ECO_CHECKS)/scan_shift.log

# A copy of the ECO netlist with scan_in[0] and scan_in[4] swapped must fail:
# chain 4 holds the new ring flops and is the shortest.
check-eco-scan-shift-bad: $(ECO_CHECKS)/scan_shift_top.f $(ECO_CHECKS)/scan_shift_top_tb.sv \
                          $(ECO_CHECKS)/chain_lengths.txt $(SCAN_SHIFT)/cells/models.done
	rm -rf $(ECO_CHECKS)/bad_shift
	mkdir -p $(ECO_CHECKS)/bad_shift
	sed -e 's/(scan_in\[0\])/(scan_in_swapped)/' -e 's/(scan_in\[4\])/(scan_in[0])/' \
	    -e 's/(scan_in_swapped)/(scan_in[4])/' $(ECO_FINAL)/cps_top.v > $(ECO_CHECKS)/bad_shift/cps_top.v
	! cmp -s $(ECO_FINAL)/cps_top.v $(ECO_CHECKS)/bad_shift/cps_top.v
	sed 's|^$(ECO_FINAL)/cps_top.v$$|$(ECO_CHECKS)/bad_shift/cps_top.v|' $(ECO_CHECKS)/scan_shift_top.f \
	    > $(ECO_CHECKS)/bad_shift/scan_shift_top.f
	grep -q '^$(ECO_CHECKS)/bad_shift/cps_top.v$$' $(ECO_CHECKS)/bad_shift/scan_shift_top.f
	! ( $(call simulate,$(ECO_CHECKS)/bad_shift/scan_shift_top.f,scan_shift_top_tb,1,$(ECO_CHECKS)/bad_shift/scan_shift.log) )
	grep -q "SCAN-SHIFT FAIL" $(ECO_CHECKS)/bad_shift/scan_shift.log

# Functional mode with every scan_in bit moving, on the ECO netlist
$(ECO_CHECKS)/functional/scan_out_last.svh: $(ECO_CHECKS)/scan_chains.txt $(SCAN_CHAIN_LIST)
	mkdir -p $(@D)
	echo "// generated by make from the traced chains of the ECO top and the tile's stitch report" > $@
	awk '$$1 == "chain" { name = $$NF; gsub(/\\/, "", name); \
	    printf "assign last_flop[%d] = cps_top_tb.dut.\\%s .QN;\n", $$2, name }' $< >> $@
	base=5; for tile in nw ne sw se; do \
	    awk -v base=$$base -v tile=u_tile_$$tile '$$1 == "chain" { name = $$NF; gsub(/\\/, "", name); \
	        printf "assign last_flop[%d] = cps_top_tb.dut.%s.\\%s .QN;\n", base + $$2, tile, name }' \
	        $(SCAN_CHAIN_LIST) >> $@ || exit 1; \
	    base=$$((base + 4)); \
	done
	test $$(grep -c "^assign last_flop" $@) -eq 21

$(ECO_CHECKS)/functional/scan_functional.f: tb/scan_functional.f
	mkdir -p $(@D)
	sed 's|^build/cps_top/final/cps_top.v$$|$(ECO_FINAL)/cps_top.v|' $< > $(@D)/list.f
	grep -q '^$(ECO_FINAL)/cps_top.v$$' $(@D)/list.f
	printf '%s\n' "// generated by make check-eco-scan-functional" "+incdir+$(@D)" "-f $(@D)/list.f" > $@

ECO_FUNCTIONAL_INPUT := $(ECO_CHECKS)/functional/scan_functional.f $(ECO_CHECKS)/functional/scan_out_last.svh \
                        $(TILE_FINAL)/cps_tile.v $(SCAN_SHIFT)/cells/models.done tb/cps_top_tb.sv tb/scan_out_check.sv

check-eco-scan-functional: $(ECO_FUNCTIONAL_INPUT)
	$(call simulate,$(ECO_CHECKS)/functional/scan_functional.f,cps_top_tb,1,$(ECO_CHECKS)/functional/run.log)
	grep -E "^ERROR|^scan_out|SCAN-FUNCTIONAL" $(ECO_CHECKS)/functional/run.log
	grep -q "SCAN-FUNCTIONAL PASS" $(ECO_CHECKS)/functional/run.log
	test $$(grep -c "^scan_out\[.*pass$$" $(ECO_CHECKS)/functional/run.log) -eq 21

check-eco-scan-functional-bad: $(ECO_FUNCTIONAL_INPUT)
	rm -rf $(ECO_CHECKS)/functional/bad
	mkdir -p $(ECO_CHECKS)/functional/bad
	printf '%s\n' "// generated by make check-eco-scan-functional-bad" "-f $(ECO_CHECKS)/functional/scan_functional.f" \
	    +scan_en_beat=1024 +scan_en_cycles=4 > $(ECO_CHECKS)/functional/bad/run.f
	! ( $(call simulate,$(ECO_CHECKS)/functional/bad/run.f,cps_top_tb,1,$(ECO_CHECKS)/functional/bad/run.log) )
	grep -q "phase mismatch" $(ECO_CHECKS)/functional/bad/run.log
	grep -q "SCAN-FUNCTIONAL FAIL" $(ECO_CHECKS)/functional/bad/run.log

# Four-state reset of the ECO netlist. scan_out is left out of the check,
# because it carries the last flop of each chain, which has no reset in the
# netlist (in the RTL the port is tied low).
$(ECO_CHECKS)/reset_x/reset_x_tb.sv: tb/reset_x_tb.sv
	mkdir -p $(@D)
	sed 's/ || $$isunknown(scan_out)//' $< > $@
	! grep -q 'isunknown(scan_out)' $@

$(ECO_CHECKS)/reset_x/reset_x.f: tb/scan_shift_top.f
	mkdir -p $(@D)
	grep -v -e '^tb/' -e '^+incdir' -e '^build/cps_top/final/cps_top.v$$' $< > $@
	printf '%s\n' $(ECO_FINAL)/cps_top.v $(ECO_CHECKS)/reset_x/reset_x_tb.sv >> $@

check-eco-reset-x: $(ECO_CHECKS)/reset_x/reset_x.f $(ECO_CHECKS)/reset_x/reset_x_tb.sv $(ECO_BUILD)/final.done \
                   $(TILE_FINAL)/cps_tile.v $(SCAN_SHIFT)/cells/models.done
	$(call simulate,$(ECO_CHECKS)/reset_x/reset_x.f,reset_x_tb,1,$(ECO_CHECKS)/reset_x/reset_x.log)
	grep "RESET-X PASS" $(ECO_CHECKS)/reset_x/reset_x.log

# A copy whose ring_dout[0] output buffer reads an undriven net must fail.
check-eco-reset-x-bad: $(ECO_CHECKS)/reset_x/reset_x.f $(ECO_CHECKS)/reset_x/reset_x_tb.sv $(ECO_BUILD)/final.done
	rm -rf $(ECO_CHECKS)/reset_x/bad
	mkdir -p $(ECO_CHECKS)/reset_x/bad
	python3 eco/open_input.py --netlist $(ECO_FINAL)/cps_top.v --port 'ring_dout[0]' \
	    --out $(ECO_CHECKS)/reset_x/bad/cps_top.v
	sed 's|^$(ECO_FINAL)/cps_top.v$$|$(ECO_CHECKS)/reset_x/bad/cps_top.v|' $(ECO_CHECKS)/reset_x/reset_x.f \
	    > $(ECO_CHECKS)/reset_x/bad/reset_x.f
	grep -q '^$(ECO_CHECKS)/reset_x/bad/cps_top.v$$' $(ECO_CHECKS)/reset_x/bad/reset_x.f
	! ( $(call simulate,$(ECO_CHECKS)/reset_x/bad/reset_x.f,reset_x_tb,1,$(ECO_CHECKS)/reset_x/bad/reset_x.log) )
	grep "RESET-X FAIL" $(ECO_CHECKS)/reset_x/bad/reset_x.log

# Bench runs of the patched copy on bad RTL: each deliberate bug must fail
# the run named with it.
ECO_BENCH_FAULTS := lane0:reset_both,offset_1 update:zero_color,offset_change ring_reset:flat,offset_ring

check-eco-bench-bad: $(ECO_SRC)/patched.done
	rm -rf $(ECO_CHECKS)/bench_bad
	for pair in $(ECO_BENCH_FAULTS); do \
	    fault=$${pair%%:*}; run=$${pair#*:}; \
	    mkdir -p $(ECO_CHECKS)/bench_bad/$$fault && \
	    cp -r $(ECO_SRC)/rtl $(ECO_SRC)/models $(ECO_SRC)/tb $(ECO_CHECKS)/bench_bad/$$fault/ && \
	    patch -s -d $(ECO_CHECKS)/bench_bad/$$fault -p1 < eco/phase_offset_bad_$$fault.patch && \
	    ( cd $(ECO_CHECKS)/bench_bad/$$fault && \
	      ! ( $(call simulate,tb/bench.f +test=$$run,cps_top_tb,1,bench.log) ) ) && \
	    grep "BENCH FAIL" $(ECO_CHECKS)/bench_bad/$$fault/bench.log || exit 1; \
	done

.DEFAULT_GOAL := $(eco_default_goal)
