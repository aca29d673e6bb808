# ============================================================================
# Makefile : Androsace-CPS builds by level and stage
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_HOME PLATFORM_DIR

include tools/tools.mk
include flow/cps_top/top.mk
include flow/handoff.mk

# A recipe that fails leaves no target behind, so a failed check is run again.
.DELETE_ON_ERROR:

.PHONY: ci-flow synth-tile floorplan-tile place-tile report-tile image-tile \
        early-tile equivalence-tile check-floorplan check-floorplan-bad check-floorplan-gates-bad clean-tile

# ----------------------------------------------------------------------------
# Tests: the README's test command, run by continuous integration
# ----------------------------------------------------------------------------
# The parts are independent until the tile is placed, so that `make -j 8
# test` runs them side by side. The cores of the two function runs and of a
# layout part add up to the host's 15. Each part writes its own log in
# build/test, whose tail is printed when the part fails.
.PHONY: test test-model test-function test-function-top test-function-tile test-reset-x \
        test-tile-place test-tile-checks test-tile-early test-top-early

TEST_LOGS       := build/test
TEST_CORES_TOP  ?= 7
TEST_CORES_TILE ?= 4
TEST_THREADS    ?= 4

# Lines of each part's log that are printed when it passes
MODEL_LINES     := passed|failed|error
SIGNOFF_LINES   := ^(PASS|FAIL|OPEN|N/A) |^SIGNOFF|note:
RESET_LINES     := ^RESET-X|^COARSE-MEAN|^GATING|^BENCH|^RING-|^STATUS-HOLD|^TILE-EARLY-BEAT
PLACE_LINES     := ^worst slack|^tns
CHECK_LINES     := ^check_floorplan:|^FAIL

# $(call test_part,NAME,COMMAND,LINES)
define test_part
@mkdir -p $(TEST_LOGS)
@echo "$(1): started, log in $(TEST_LOGS)/$(1).log"
@start=$$(date +%s); \
if ( $(2) ) > $(TEST_LOGS)/$(1).log 2>&1; then \
    grep -E "$(3)" $(TEST_LOGS)/$(1).log | sed "s|^|$(1): |"; \
    echo "$(1): passed in $$(( $$(date +%s) - start )) s"; \
else \
    tail -40 $(TEST_LOGS)/$(1).log | sed "s|^|$(1): |"; \
    echo "$(1): FAILED after $$(( $$(date +%s) - start )) s, see $(TEST_LOGS)/$(1).log"; \
    exit 1; \
fi
endef

# $(call function_run,LEVEL,CORES): the sign-off command's design, bench, coverage and mutant checks
function_run = signoff run signoff/cps_$(1).toml --only lock,design,bench,coverage,mutants -j $(2) \
               --out build/signoff/ci-$(1)-function

test: test-model test-function test-reset-x test-tile-checks test-tile-early test-top-early

test-model:
	$(call test_part,model,python3 -m pytest model -q,$(MODEL_LINES))

test-function: test-function-top test-function-tile

test-function-top:
	$(call test_part,function-top,$(call function_run,top,$(TEST_CORES_TOP)),$(SIGNOFF_LINES))

test-function-tile:
	$(call test_part,function-tile,$(call function_run,tile,$(TEST_CORES_TILE)),$(SIGNOFF_LINES))

test-reset-x:
	$(call test_part,reset-x,$(MAKE) --no-print-directory check-reset-x check-reset-x-bad \
	    check-coarse-mean check-coarse-mean-bad check-gating check-gating-bad check-sram-open \
	    check-sram-open-bad check-ring-pending check-ring-pending-bad check-ring-pending-late \
	    check-ring-pending-late-bad check-ring-reread \
	    check-ring-reread-bad check-ring-reset-status check-ring-reset-status-bad \
	    check-ring-defaults check-ring-defaults-bad \
	    check-status-hold check-status-hold-bad check-tile-early-beat \
	    check-tile-early-beat-bad,$(RESET_LINES))

# The three layout parts below only read the placed tile. The top is placed
# against the views of the placed tile. Each layout part runs its own steps
# one at a time, because the stock flow's floorplan stage fails under a
# parallel make (no rule for 2_1_floorplan.sdc). The early sign-off runs take
# no core count and time each mode and corner in a session of its own.
test-tile-place:
	$(call test_part,tile-place,$(MAKE) -j1 --no-print-directory report-tile THREADS=$(TEST_THREADS),$(PLACE_LINES))

test-tile-checks: test-tile-place
	$(call test_part,tile-checks,$(MAKE) -j1 --no-print-directory ci-flow THREADS=$(TEST_THREADS),$(CHECK_LINES))

test-tile-early: test-tile-place
	$(call test_part,tile-early,$(MAKE) -j1 --no-print-directory early-tile,$(SIGNOFF_LINES))

test-top-early: test-tile-place
	$(call test_part,top-early,$(MAKE) -j1 --no-print-directory early-top TILE_VIEW_STAGE=place \
	    THREADS=$(TEST_THREADS),$(SIGNOFF_LINES))

# ----------------------------------------------------------------------------
# Continuous integration, layout part
# ----------------------------------------------------------------------------
ci-flow: report-tile check-floorplan check-floorplan-bad check-floorplan-gates-bad equivalence-tile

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
TILE_HOOKS   := $(addprefix flow/cps_tile/,floorplan.tcl pins.tcl scan_swap.tcl macros.tcl pdn.tcl \
                    scan_mode.tcl scan_stitch.tcl global_place.tcl repair_place.tcl set_rc.tcl) $(TILE_CONFIG)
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

# One clock gate whose test enable leaves scan_en must make the check fail.
check-floorplan-gates-bad: $(TILE_PLACE)/checks.txt scripts/check_floorplan.py
	sed -E '0,/\( [^ ]*clockgate[^ ]* SE \)/s///' $(TILE_PLACE)/cps_tile_place.def > $(TILE_PLACE)/gate_off_scan.def
	! cmp -s $(TILE_PLACE)/cps_tile_place.def $(TILE_PLACE)/gate_off_scan.def
	! python3 scripts/check_floorplan.py --def $(TILE_PLACE)/gate_off_scan.def \
	    --config $(TILE_CONFIG) --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	    $(foreach flavor,R L SL,--cell-lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	    > $(TILE_PLACE)/gate_off_scan.txt
	grep "^FAIL  every clock gate's SE on scan_en" $(TILE_PLACE)/gate_off_scan.txt

# ----------------------------------------------------------------------------
# Tile: sign-off before routing, equivalence
# ----------------------------------------------------------------------------
early-tile: $(TILE_PLACE)/checks.txt
	signoff run signoff/cps_tile.toml --early $(TILE_PLACE)/cps_tile_place.def --out build/signoff/early-tile

equivalence-tile: $(TILE_PLACE)/checks.txt
	$(call equivalence,cps_tile,$(TILE_RTL),$(TILE_PLACE)/cps_tile_place.v,$(TILE_SYNTH)/stages,$(TILE_BUILD)/equivalence,$(TILE_LIBS))

# ----------------------------------------------------------------------------
# Tile: clock tree, routing and GDS
# ----------------------------------------------------------------------------
# Each stage keeps its database in the flow's results, and a later stage
# starts from it. The global route stage lists the gcell edges that are still
# over capacity after its repairs in grt/overflow.txt, which should be read
# with the congestion report before detailed routing.
TILE_REPORTS := $(TILE_WORK)/reports/asap7/cps_tile/base
TILE_LOGS    := $(TILE_WORK)/logs/asap7/cps_tile/base
TILE_FINAL   := $(TILE_BUILD)/final

.PHONY: cts-tile grt-tile route-tile final-tile gds-tile image-route-tile

cts-tile: $(TILE_BUILD)/cts.done
grt-tile: $(TILE_BUILD)/grt.done
route-tile: $(TILE_BUILD)/route.done
final-tile: $(TILE_BUILD)/final.done
gds-tile: $(TILE_FINAL)/cps_tile.gds

# $(call tile_report,STAGE,DATABASE,PARASITICS)
define tile_report
STAGE_DB=$(TILE_RESULTS)/$(2) STAGE_OUT=$(TILE_BUILD)/$(1) STAGE_PARASITICS=$(3) \
STAGE_SPEF=$(TILE_RESULTS)/6_final.spef \
    $(call route_script,flow/cps_tile/report_stage.tcl,$(TILE_BUILD)/$(1)/report.log)
$(call sdc_clean,$(TILE_BUILD)/$(1)/report.log)
cat $(TILE_BUILD)/$(1)/timing_summary.txt
endef

$(TILE_BUILD)/cts.done: $(TILE_BUILD)/place.done flow/cps_tile/cts_repair.tcl flow/cps_tile/report_stage.tcl
	rm -f $(TILE_RESULTS)/4_* $(TILE_RESULTS)/5_* $(TILE_RESULTS)/6_*
	$(TILE_FLOW) cts
	mkdir -p $(TILE_BUILD)/cts
	$(call tile_report,cts,4_cts.odb,placement)
	touch $@

$(TILE_BUILD)/grt.done: $(TILE_BUILD)/cts.done
	rm -f $(TILE_RESULTS)/5_* $(TILE_RESULTS)/6_*
	$(TILE_FLOW) grt
	mkdir -p $(TILE_BUILD)/grt
	$(call tile_report,grt,5_1_grt.odb,global)
	grep -h bbox $(TILE_REPORTS)/congestion_post_recover_power.rpt > $(TILE_BUILD)/grt/overflow.txt || true
	@echo "gcell edges over capacity after repair: $$(wc -l < $(TILE_BUILD)/grt/overflow.txt)"
	touch $@

$(TILE_BUILD)/route.done: $(TILE_BUILD)/grt.done flow/cps_tile/route_repair.tcl tools/hold_settings.tcl
	rm -f $(TILE_RESULTS)/5_2_* $(TILE_RESULTS)/5_3_* $(TILE_RESULTS)/5_route.* $(TILE_RESULTS)/6_*
	$(TILE_FLOW) route
	touch $@

$(TILE_BUILD)/final.done: $(TILE_BUILD)/route.done
	rm -f $(TILE_RESULTS)/6_*
	$(TILE_FLOW) $(TILE_LOGS)/6_report.log
	mkdir -p $(TILE_FINAL)
	cp $(TILE_RESULTS)/6_final.def $(TILE_FINAL)/cps_tile.def
	cp $(TILE_RESULTS)/6_final.v $(TILE_FINAL)/cps_tile.v
	cp $(TILE_RESULTS)/6_final.spef $(TILE_FINAL)/cps_tile.spef
	$(call tile_report,final,6_final.odb,spef)
	touch $@

$(TILE_FINAL)/cps_tile.gds: $(TILE_BUILD)/final.done
	$(TILE_FLOW) gds
	cp $(TILE_RESULTS)/6_final.gds $@

image-route-tile: runs/img/cps_tile_route.png

runs/img/cps_tile_route.png: $(TILE_BUILD)/final.done flow/cps_tile/picture.tcl
	mkdir -p runs/img
	TILE_DEF=$(TILE_FINAL)/cps_tile.def TILE_IMAGE=$(CURDIR)/$(TILE_FINAL)/picture.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/cps_tile/picture.tcl \
	    > $(TILE_FINAL)/picture.log 2>&1
	convert $(TILE_FINAL)/picture.png -resize 900x -colors 32 PNG8:$@

.PHONY: image-clock-tile
image-clock-tile: runs/img/cps_tile_clock.png

runs/img/cps_tile_clock.png: $(TILE_BUILD)/final.done flow/cps_tile/clock_picture.tcl
	mkdir -p runs/img
	TILE_DEF=$(TILE_FINAL)/cps_tile.def TILE_IMAGE=$(CURDIR)/$(TILE_FINAL)/clock_picture.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/cps_tile/clock_picture.tcl \
	    > $(TILE_FINAL)/clock_picture.log 2>&1
	convert $(TILE_FINAL)/clock_picture.png -resize 900x -colors 32 PNG8:$@

# ----------------------------------------------------------------------------
# Tile: sign-off of the routed tile
# ----------------------------------------------------------------------------
.PHONY: signoff-tile

signoff-tile: $(TILE_FINAL)/cps_tile.gds
	signoff run signoff/cps_tile.toml --out build/signoff/cps_tile_full -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# ----------------------------------------------------------------------------
# Tile: hand-off views for the top
# ----------------------------------------------------------------------------
# The views come from the routed tile. TILE_VIEW_STAGE = place or cts hands
# off an earlier stage instead. Each corner's Liberty comes from a session of
# its own, from the functional SDC less its set_driving_cell lines.
TILE_VIEWS      := $(TILE_BUILD)/views
TILE_VIEW_STAGE ?= final
TILE_VIEW_DB     = $(TILE_RESULTS)/$(TILE_DB_$(TILE_VIEW_STAGE))
TILE_DB_place   := 3_place.odb
TILE_DB_cts     := 4_cts.odb
TILE_DB_final   := 6_final.odb
TILE_CLOCKS_place := ideal
TILE_CLOCKS_cts   := propagated
TILE_CLOCKS_final := propagated
TILE_SPEF_final   := $(TILE_FINAL)/cps_tile.spef

.PHONY: views-tile
views-tile: $(TILE_VIEWS)/cps_tile.lef \
            $(foreach corner,slow typical fast,$(TILE_VIEWS)/cps_tile_$(corner).lib)

$(TILE_VIEWS)/cps_tile_views.sdc: constraints/cps_tile.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

# $(call tile_view,CORNER)
define tile_view
VIEW_CORNER=$(1) VIEW_OUT=$(TILE_VIEWS) VIEW_DB=$(TILE_VIEW_DB) VIEW_SDC=$(TILE_VIEWS)/cps_tile_views.sdc \
VIEW_CLOCKS=$(TILE_CLOCKS_$(TILE_VIEW_STAGE)) VIEW_SPEF=$(TILE_SPEF_$(TILE_VIEW_STAGE)) \
    $(call route_script,flow/cps_tile/views.tcl,$(TILE_VIEWS)/views_$(1).log)
endef

$(TILE_VIEWS)/cps_tile.lef $(TILE_VIEWS)/cps_tile_slow.lib &: $(TILE_BUILD)/$(TILE_VIEW_STAGE).done \
        $(TILE_VIEWS)/cps_tile_views.sdc flow/cps_tile/views.tcl
	$(call tile_view,slow)

$(TILE_VIEWS)/cps_tile_%.lib: $(TILE_BUILD)/$(TILE_VIEW_STAGE).done $(TILE_VIEWS)/cps_tile_views.sdc \
        flow/cps_tile/views.tcl
	$(call tile_view,$*)

# The top's implementation times the tile from budget views, whose arcs the
# port slacks of each view's session move to the budget. Sign-off and the
# top's reports read the views themselves.
.PHONY: budget-views-tile
budget-views-tile: $(TILE_VIEWS)/cps_tile_slow_budget.lib $(TILE_VIEWS)/cps_tile_fast_budget.lib

$(TILE_VIEWS)/cps_tile_slow_budget.lib: $(TILE_VIEWS)/cps_tile_slow.lib scripts/budget_view.py
	python3 scripts/budget_view.py --lib $< --slack $(TILE_VIEWS)/cps_tile_slow_port_slack.txt --side max --out $@

$(TILE_VIEWS)/cps_tile_fast_budget.lib: $(TILE_VIEWS)/cps_tile_fast.lib scripts/budget_view.py
	python3 scripts/budget_view.py --lib $< --slack $(TILE_VIEWS)/cps_tile_fast_port_slack.txt --side min --out $@

clean-tile:
	rm -rf $(TILE_BUILD)/synth $(TILE_BUILD)/flow $(TILE_BUILD)/place $(TILE_BUILD)/equivalence \
	    $(TILE_BUILD)/cts $(TILE_BUILD)/grt $(TILE_FINAL) $(TILE_VIEWS) $(TILE_BUILD)/*.done

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------
.PHONY: check-reset-x check-reset-x-bad

check-reset-x:
	mkdir -p build/reset_x
	$(call simulate,tb/reset_x.f,reset_x_tb,1,build/reset_x/reset_x.log)
	grep "RESET-X PASS" build/reset_x/reset_x.log

# A copy with one register's reset removed must fail the check.
check-reset-x-bad:
	rm -rf build/reset_x/bad
	mkdir -p build/reset_x/bad/tb
	cp -r rtl models build/reset_x/bad/
	cp tb/reset_x.f tb/reset_x_tb.sv build/reset_x/bad/tb/
	patch -s -d build/reset_x/bad -p1 < tests/cases/reset_x_bad_loader.patch
	cd build/reset_x/bad && ! ( $(call simulate,tb/reset_x.f,reset_x_tb,1,reset_x.log) )
	grep "RESET-X FAIL" build/reset_x/bad/reset_x.log

# ----------------------------------------------------------------------------
# Level-3 mean and over-relaxation check
# ----------------------------------------------------------------------------
.PHONY: check-coarse-mean check-coarse-mean-bad

COARSE_MEAN        := build/coarse_mean
COARSE_MEAN_FAULTS := rounding width

check-coarse-mean:
	mkdir -p $(COARSE_MEAN)
	$(call simulate,tb/coarse_mean.f,coarse_mean_tb,1,$(COARSE_MEAN)/coarse_mean.log)
	grep "COARSE-MEAN PASS" $(COARSE_MEAN)/coarse_mean.log

# Each copy, with the rounding constant at 127 or with the sum one bit
# narrower, must fail the check.
check-coarse-mean-bad:
	rm -rf $(COARSE_MEAN)/bad
	for fault in $(COARSE_MEAN_FAULTS); do \
	    mkdir -p $(COARSE_MEAN)/bad/$$fault/tb && \
	    cp -r rtl $(COARSE_MEAN)/bad/$$fault/ && \
	    cp tb/coarse_mean.f tb/coarse_mean_tb.sv $(COARSE_MEAN)/bad/$$fault/tb/ && \
	    patch -s -d $(COARSE_MEAN)/bad/$$fault -p1 < tests/cases/coarse_mean_bad_$$fault.patch && \
	    ( cd $(COARSE_MEAN)/bad/$$fault && ! ( $(call simulate,tb/coarse_mean.f,coarse_mean_tb,1,coarse_mean.log) ) ) && \
	    grep "COARSE-MEAN FAIL" $(COARSE_MEAN)/bad/$$fault/coarse_mean.log || exit 1; \
	done

# ----------------------------------------------------------------------------
# Configuration ring checks
# ----------------------------------------------------------------------------
# Pending read just after a write, reads that must leave a sent set alone
# under the host's rule for its first frame, and the core's status read just
# after a ring reset. Each bad input is the RTL before the ring's mend of that
# fault, which must fail its check.
.PHONY: check-ring-pending check-ring-pending-bad check-ring-reread check-ring-reread-bad \
        check-ring-reset-status check-ring-reset-status-bad check-ring-pending-late \
        check-ring-pending-late-bad check-ring-defaults check-ring-defaults-bad

RING_CHECKS := build/ring_checks
RING_CASES  := tests/cases/stars.txt

# $(call ring_check,NAME,LINE): tb/NAME_tb.sv on the RTL
define ring_check
mkdir -p $(RING_CHECKS)/$(1)
$(call simulate,tb/$(1).f,$(1)_tb,1,$(RING_CHECKS)/$(1)/$(1).log)
grep "^$(2) PASS" $(RING_CHECKS)/$(1)/$(1).log
endef

# $(call ring_check_bad,NAME,LINE,PATCH,DEFINE): the same on a copy of the RTL
# patched with tests/cases/PATCH.patch, with an optional macro defined
define ring_check_bad
rm -rf $(RING_CHECKS)/bad/$(3)
mkdir -p $(RING_CHECKS)/bad/$(3)/tb $(RING_CHECKS)/bad/$(3)/tests/cases
cp -r rtl models $(RING_CHECKS)/bad/$(3)/
cp tb/$(1).f tb/$(1)_tb.sv tb/ring_host.svh $(RING_CHECKS)/bad/$(3)/tb/
cp $(RING_CASES) $(RING_CHECKS)/bad/$(3)/tests/cases/
patch -s -d $(RING_CHECKS)/bad/$(3) -p1 < tests/cases/$(3).patch
printf '%s\n' "// generated by make" $(if $(4),"+define+$(4)") "-f tb/$(1).f" > $(RING_CHECKS)/bad/$(3)/run.f
cd $(RING_CHECKS)/bad/$(3) && ! ( $(call simulate,run.f,$(1)_tb,1,$(1).log) )
grep "^$(2) FAIL" $(RING_CHECKS)/bad/$(3)/$(1).log
endef

check-ring-pending:
	$(call ring_check,ring_pending,RING-PENDING)

check-ring-pending-bad:
	$(call ring_check_bad,ring_pending,RING-PENDING,ring_pending_before_mend)

# The same trials with both synchronizers of the status crossing a ring_clk or
# clk edge late, as after a metastable first sample. Its bad input is the
# sign-off command's top mutant 92, which inverts the status end's valid, so
# that the pending bit waits for no fresh status word. With the synchronizers
# on time that costs at most two ring_clk periods, which every trial covers.
check-ring-pending-late:
	mkdir -p $(RING_CHECKS)/late
	printf '%s\n' "// generated by make check-ring-pending-late" "+define+LATE_STATUS_SYNC" \
	    "-f tb/ring_pending.f" > $(RING_CHECKS)/late/ring_pending.f
	$(call simulate,$(RING_CHECKS)/late/ring_pending.f,ring_pending_tb,1,$(RING_CHECKS)/late/ring_pending.log)
	grep "^RING-PENDING PASS" $(RING_CHECKS)/late/ring_pending.log

check-ring-pending-late-bad:
	$(call ring_check_bad,ring_pending,RING-PENDING,ring_pending_status_valid,LATE_STATUS_SYNC)

check-ring-reread:
	$(call ring_check,ring_reread,RING-REREAD)
	grep "^FIGURE" $(RING_CHECKS)/ring_reread/ring_reread.log

check-ring-reread-bad:
	$(call ring_check_bad,ring_reread,RING-REREAD,ring_reread_before_mend)

check-ring-reset-status:
	$(call ring_check,ring_reset_status,RING-RESET-STATUS)

check-ring-reset-status-bad:
	$(call ring_check_bad,ring_reset_status,RING-RESET-STATUS,ring_reset_status_before_mend)

# Frames on the configuration's reset defaults, after both resets and after a
# ring reset alone, compared beat for beat with the reference model's, which
# model/make_vectors.py writes to the build folder. The bad input is a one-line
# fault of REG1's reset default that leaves the chain's own reset value right.
RING_DEFAULTS_VECTORS := $(RING_CHECKS)/vectors
RING_DEFAULTS_FILES   := $(foreach name,defaults_seam written_seam,\
                           $(foreach kind,den ph cfg,$(RING_DEFAULTS_VECTORS)/$(name).$(kind).hex))
RING_DEFAULTS_BAD     := $(RING_CHECKS)/bad/ring_defaults_sweeps_width

$(RING_DEFAULTS_FILES) &: model/make_vectors.py model/cps_model.py tests/cases/seam.txt tests/cases/zero.txt
	mkdir -p $(RING_DEFAULTS_VECTORS)
	python3 model/make_vectors.py --output $(RING_DEFAULTS_VECTORS) --scenario defaults_seam \
	    --scenario written_seam > $(RING_DEFAULTS_VECTORS).log

check-ring-defaults: $(RING_DEFAULTS_FILES)
	$(call ring_check,ring_defaults,RING-DEFAULTS)

check-ring-defaults-bad: $(RING_DEFAULTS_FILES)
	rm -rf $(RING_DEFAULTS_BAD)
	mkdir -p $(RING_DEFAULTS_BAD)/tb $(RING_DEFAULTS_BAD)/tests/cases $(RING_DEFAULTS_BAD)/$(RING_DEFAULTS_VECTORS)
	cp -r rtl models $(RING_DEFAULTS_BAD)/
	cp tb/ring_defaults.f tb/ring_defaults_tb.sv tb/ring_host.svh $(RING_DEFAULTS_BAD)/tb/
	cp tests/cases/seam.txt $(RING_DEFAULTS_BAD)/tests/cases/
	cp $(RING_DEFAULTS_FILES) $(RING_DEFAULTS_BAD)/$(RING_DEFAULTS_VECTORS)/
	patch -s -d $(RING_DEFAULTS_BAD) -p1 < tests/cases/ring_defaults_sweeps_width.patch
	cd $(RING_DEFAULTS_BAD) && ! ( $(call simulate,tb/ring_defaults.f,ring_defaults_tb,1,ring_defaults.log) )
	grep "^RING-DEFAULTS FAIL" $(RING_DEFAULTS_BAD)/ring_defaults.log

# ----------------------------------------------------------------------------
# Surviving pass_running mutant of the coarse sequencer
# ----------------------------------------------------------------------------
.PHONY: check-mutant-pass-running check-mutant-pass-running-bad

MUTANT_PASS_RUNNING       ?= build/mutant_pass_running
MUTANT_PASS_RUNNING_PATCH ?= tests/cases/coarse_ctrl_pass_running.patch
MUTANT_HARNESS            := tests/cases/coarse_ctrl_outside_clear.sv
MUTANT_LIBS               := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*)

# $(call mutant_proof,COPY,EXPECT): the sequencer of a patched copy against rtl/
mutant_proof = $(call equivalence_rtl,coarse_ctrl_outside_clear,rtl/cps_coarse_ctrl.sv $(MUTANT_HARNESS), \
               $(1)/rtl/cps_coarse_ctrl.sv $(MUTANT_HARNESS),$(1)/proof,$(MUTANT_LIBS),$(2))

# The harness holds the outputs of a running pass low in the cycle that starts
# a pass. Every output of the mutant must then equal the RTL's from reset on.
check-mutant-pass-running:
	rm -rf $(MUTANT_PASS_RUNNING)/mutant
	mkdir -p $(MUTANT_PASS_RUNNING)/mutant
	cp -r rtl $(MUTANT_PASS_RUNNING)/mutant/
	patch -s -d $(MUTANT_PASS_RUNNING)/mutant -p1 < $(MUTANT_PASS_RUNNING_PATCH)
	$(call mutant_proof,$(MUTANT_PASS_RUNNING)/mutant,equal)

# Each copy, with pass_running also set in the waits or with no restart of the
# next pass, must make the proof find a difference.
check-mutant-pass-running-bad:
	rm -rf $(MUTANT_PASS_RUNNING)/bad
	for fault in wait restart; do \
	    mkdir -p $(MUTANT_PASS_RUNNING)/bad/$$fault && \
	    cp -r rtl $(MUTANT_PASS_RUNNING)/bad/$$fault/ && \
	    patch -s -d $(MUTANT_PASS_RUNNING)/bad/$$fault -p1 < tests/cases/coarse_ctrl_pass_running_bad_$$fault.patch \
	    || exit 1; \
	done
	$(call mutant_proof,$(MUTANT_PASS_RUNNING)/bad/wait,differ)
	$(call mutant_proof,$(MUTANT_PASS_RUNNING)/bad/restart,differ)

# ----------------------------------------------------------------------------
# Surviving idle_step mutant of the coarse sequencer
# ----------------------------------------------------------------------------
.PHONY: check-mutant-idle-step check-mutant-idle-step-bad

MUTANT_IDLE_STEP         ?= build/mutant_idle_step
MUTANT_IDLE_STEP_PATCH   ?= tests/cases/coarse_ctrl_idle_step.patch
IDLE_STEP_HARNESS        := tests/cases/coarse_ctrl_count_bound.sv
IDLE_STEP_PROOF          := tests/cases/coarse_ctrl_idle_step_proof.sv
IDLE_STEP_TIMEOUT        ?= 900
IDLE_STEP_SOURCES        := cps_coarse_ctrl.sv coarse_ctrl_count_bound.sv cps_coarse_ctrl_copy.sv \
                            coarse_ctrl_count_bound_copy.sv coarse_ctrl_idle_step_proof.sv

# $(call idle_step_copy,COPY,PATCHES): rtl/ and the harness in COPY, patched
define idle_step_copy
rm -rf $(1) && mkdir -p $(1)/tests/cases
cp -r rtl $(1)/ && cp $(IDLE_STEP_HARNESS) $(1)/tests/cases/
for patch in $(2); do patch -s -d $(1) -p1 < $$patch || exit 1; done
endef

# $(call idle_step_proof,COPY,EXPECT): the sequencer of rtl/ and of COPY in
# lockstep, both under the harness of COPY, by k-induction from one reset
# cycle. EXPECT is equal; differ for a bad input, which passes only on a trace
# that breaks the output comparison; or open for a bad input whose difference
# lies deeper than the base case, which passes only where the induction step
# breaks the output comparison.
define idle_step_proof
rm -rf $(1)/proof && mkdir -p $(1)/proof
cp rtl/cps_coarse_ctrl.sv $(1)/tests/cases/coarse_ctrl_count_bound.sv $(IDLE_STEP_PROOF) $(1)/proof/
sed 's/\bcps_coarse_ctrl\b/cps_coarse_ctrl_copy/' $(1)/rtl/cps_coarse_ctrl.sv > $(1)/proof/cps_coarse_ctrl_copy.sv
sed 's/\bcps_coarse_ctrl\b/cps_coarse_ctrl_copy/; s/\bcoarse_ctrl_count_bound\b/coarse_ctrl_count_bound_copy/' \
    $(1)/tests/cases/coarse_ctrl_count_bound.sv > $(1)/proof/coarse_ctrl_count_bound_copy.sv
printf '%s\n' "[options]" "mode prove" "depth 3" "timeout $(IDLE_STEP_TIMEOUT)" "" \
    "[engines]" "smtbmc yices" "" \
    "[script]" "read_slang $(IDLE_STEP_SOURCES) --top coarse_ctrl_idle_step_proof" \
    "prep -top coarse_ctrl_idle_step_proof" "" \
    "[files]" $(IDLE_STEP_SOURCES) > $(1)/proof/idle_step.sby
cd $(1)/proof && sby -f idle_step.sby > sby.log 2>&1; status=$$?; \
    grep -E "summary: (engine|successful|failed)|DONE" sby.log; \
    case "$(2)" in \
      equal) test $$status -eq 0 && grep -q "successful proof by k-induction" sby.log ;; \
      differ) test $$status -eq 2 && grep -q "returned FAIL for basecase" sby.log \
              && grep -q "failed assertion coarse_ctrl_idle_step_proof.outputs_equal " sby.log ;; \
      open) test $$status -eq 4 && grep -q "returned pass for basecase" sby.log \
            && grep -q "returned FAIL for induction" sby.log \
            && grep -q "failed assertion coarse_ctrl_idle_step_proof.outputs_equal " sby.log ;; \
      *) exit 2 ;; \
    esac
endef

# The harness holds the window count at 0 until the first commit after reset,
# as the window does. Every output of the mutant must then equal the RTL's.
check-mutant-idle-step:
	$(call idle_step_copy,$(MUTANT_IDLE_STEP)/mutant,$(MUTANT_IDLE_STEP_PATCH))
	$(call idle_step_proof,$(MUTANT_IDLE_STEP)/mutant,equal)

# A copy whose window steps with nothing staged, and the mutant under a
# harness whose count is free from reset, must each make the proof find a
# difference. A copy whose window passes over points inside a pass must leave
# it open at the output comparison.
check-mutant-idle-step-bad:
	$(call idle_step_copy,$(MUTANT_IDLE_STEP)/bad/staged,tests/cases/coarse_ctrl_idle_step_bad_staged.patch)
	$(call idle_step_proof,$(MUTANT_IDLE_STEP)/bad/staged,differ)
	$(call idle_step_copy,$(MUTANT_IDLE_STEP)/bad/window,$(MUTANT_IDLE_STEP_PATCH) \
	    tests/cases/coarse_ctrl_idle_step_bad_window.patch)
	$(call idle_step_proof,$(MUTANT_IDLE_STEP)/bad/window,differ)
	$(call idle_step_copy,$(MUTANT_IDLE_STEP)/bad/center,tests/cases/coarse_ctrl_idle_step_bad_center.patch)
	$(call idle_step_proof,$(MUTANT_IDLE_STEP)/bad/center,open)

# ----------------------------------------------------------------------------
# Scan shift through the routed tile
# ----------------------------------------------------------------------------
.PHONY: check-scan-shift check-scan-shift-bad

SCAN_SHIFT       := build/scan_shift
SCAN_CHAIN_LIST  := $(TILE_WORK)/reports/asap7/cps_tile/base/scan_chains.txt
SCAN_CELL_GROUPS := AO INVBUF OA SEQ SIMPLE

# The platform models its RVT cells alone. LVT and SLVT cells have the same
# functions, so their models are the RVT files with the cells renamed.
$(SCAN_SHIFT)/cells/models.done:
	mkdir -p $(@D)
	for group in $(SCAN_CELL_GROUPS); do \
	    for flavor in L SL; do \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/" \
	            $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$${group}_RVT_TT_*.v \
	            > $(@D)/asap7sc7p5t_$${group}_$${flavor}VT.v || exit 1; \
	    done; \
	done
	touch $@

# The lengths are those that the stitch step reported, one chain a line.
$(SCAN_SHIFT)/chain_lengths.txt: $(SCAN_CHAIN_LIST)
	mkdir -p $(@D)
	awk '$$1 == "chain" { print $$3 }' $< > $@
	test $$(wc -l < $@) -eq 4

# The top's scan inputs 0 to 4 feed its own chains, and 5 to 20 the tiles'
# chains, four a tile.
$(SCAN_SHIFT)/top/chain_lengths.txt: $(TOP_REPORTS)/scan_chains.txt $(SCAN_SHIFT)/chain_lengths.txt
	mkdir -p $(@D)
	awk '$$1 == "chain" { print $$3 }' $< > $@
	test $$(wc -l < $@) -eq 5
	for tile in nw ne sw se; do cat $(SCAN_SHIFT)/chain_lengths.txt >> $@; done
	test $$(wc -l < $@) -eq 21

check-scan-shift: $(TILE_FINAL)/cps_tile.v $(TOP_FINAL)/cps_top.v $(SCAN_SHIFT)/cells/models.done \
                  $(SCAN_SHIFT)/chain_lengths.txt $(SCAN_SHIFT)/top/chain_lengths.txt \
                  tb/scan_shift.f tb/scan_shift_top.f tb/scan_shift_tb.sv tb/scan_shift_top_tb.sv \
                  tb/scan_shift_check.svh
	$(call simulate,tb/scan_shift.f,scan_shift_tb,1,$(SCAN_SHIFT)/scan_shift.log)
	grep -E "^chain|SCAN-SHIFT" $(SCAN_SHIFT)/scan_shift.log
	grep -q "SCAN-SHIFT PASS" $(SCAN_SHIFT)/scan_shift.log
	$(call simulate,tb/scan_shift_top.f,scan_shift_top_tb,1,$(SCAN_SHIFT)/top/scan_shift.log)
	grep -E "^chain|SCAN-SHIFT" $(SCAN_SHIFT)/top/scan_shift.log
	grep -q "SCAN-SHIFT PASS" $(SCAN_SHIFT)/top/scan_shift.log

# A copy of the netlist with scan_in[0] and scan_in[1] swapped must fail. The
# two chains have the same length, so only their patterns tell them apart.
check-scan-shift-bad: $(TILE_FINAL)/cps_tile.v $(SCAN_SHIFT)/cells/models.done \
                      $(SCAN_SHIFT)/chain_lengths.txt tb/scan_shift.f tb/scan_shift_tb.sv \
                      tb/scan_shift_check.svh
	rm -rf $(SCAN_SHIFT)/bad
	mkdir -p $(SCAN_SHIFT)/bad
	sed -e 's/(scan_in\[0\])/(scan_in_swapped)/' -e 's/(scan_in\[1\])/(scan_in[0])/' \
	    -e 's/(scan_in_swapped)/(scan_in[1])/' $(TILE_FINAL)/cps_tile.v > $(SCAN_SHIFT)/bad/cps_tile.v
	! cmp -s $(TILE_FINAL)/cps_tile.v $(SCAN_SHIFT)/bad/cps_tile.v
	sed 's|^$(TILE_FINAL)/cps_tile.v$$|$(SCAN_SHIFT)/bad/cps_tile.v|' tb/scan_shift.f \
	    > $(SCAN_SHIFT)/bad/scan_shift.f
	grep -q "^$(SCAN_SHIFT)/bad/cps_tile.v$$" $(SCAN_SHIFT)/bad/scan_shift.f
	! ( $(call simulate,$(SCAN_SHIFT)/bad/scan_shift.f,scan_shift_tb,1,$(SCAN_SHIFT)/bad/scan_shift.log) )
	grep -E "^ERROR|SCAN-SHIFT" $(SCAN_SHIFT)/bad/scan_shift.log
	grep -q "SCAN-SHIFT FAIL" $(SCAN_SHIFT)/bad/scan_shift.log

# ----------------------------------------------------------------------------
# Functional mode with the scan inputs moving
# ----------------------------------------------------------------------------
# Clock gating on the workload
# ----------------------------------------------------------------------------
# The workload run with a monitor bound into the bench and into every clock
# gate. Each gate's edges are held to the busy cycles of the unit or SRAM
# behind it (tests/cases/gating_bounds.tsv), so that a gate left open fails,
# and each SRAM's ce cycles to the model's accesses on the same frame
# (tests/cases/sram_bounds.tsv, written by make sram-bounds), so that extra
# accesses fail. The bad inputs force one lane gate open and add the reads of
# tile mutant 103. The monitor is generated from the synthesized netlists of
# both levels by make busy-monitor.
.PHONY: check-gating check-gating-bad check-gating-ce-bad busy-monitor sram-bounds power-by-unit

GATING         := build/gating
GATING_INPUTS  := tb/busy.f tb/busy_monitor.sv tb/cps_top_tb.sv tests/cases/gating_bounds.tsv \
                  tests/cases/sram_bounds.tsv scripts/busy_monitor.py scripts/sram_bounds.py \
                  model/cps_access.py model/cps_model.py $(TILE_RTL) $(wildcard rtl/*.sv)
GATING_FORCED  := cps_top_tb.dut.u_tile_nw.g_two_lanes.g_lane[0].u_lane_gate

check-gating: $(GATING_INPUTS)
	mkdir -p $(GATING)
	python3 scripts/sram_bounds.py --check
	$(call simulate,tb/busy.f,cps_top_tb,1,$(GATING)/busy.log)
	python3 scripts/busy_monitor.py report $(GATING)/busy.log > $(GATING)/busy.txt
	python3 scripts/busy_monitor.py check $(GATING)/busy.log > $(GATING)/check.txt || (cat $(GATING)/check.txt; exit 1)
	grep "^GATING PASS" $(GATING)/check.txt

check-gating-bad: $(GATING_INPUTS)
	rm -rf $(GATING)/bad
	mkdir -p $(GATING)/bad
	printf '%s\n' "// generated by make check-gating-bad" '+define+FORCE_GATE_OPEN=$(GATING_FORCED)' \
	    "-f tb/busy.f" > $(GATING)/bad/busy.f
	$(call simulate,$(GATING)/bad/busy.f,cps_top_tb,1,$(GATING)/bad/busy.log)
	! python3 scripts/busy_monitor.py check $(GATING)/bad/busy.log > $(GATING)/bad/check.txt
	grep "^GATING FAIL" $(GATING)/bad/check.txt

# Tile mutant 103 on a copy of the RTL: the bench passes and every gate keeps
# to its ce, so only the ce bounds of bank 0 of colour 0 may fail, in every
# tile, since the four share the module.
GATING_CE_BAD   := $(GATING)/ce_bad
GATING_CE_PATCH := tests/cases/tile_read_out_bank0.patch
GATING_CE_ROW   := g_colour\[0\]\.g_bank\[0\]\.u_ram: [0-9]* ce cycles over

check-gating-ce-bad: $(GATING_INPUTS) $(GATING_CE_PATCH)
	rm -rf $(GATING_CE_BAD)
	mkdir -p $(GATING_CE_BAD)
	cp -r rtl $(GATING_CE_BAD)/
	patch -s -d $(GATING_CE_BAD) -p1 < $(GATING_CE_PATCH)
	sed 's|^rtl/|$(GATING_CE_BAD)/rtl/|' tb/bench.f > $(GATING_CE_BAD)/bench.f
	sed 's|^-f tb/bench.f$$|-f $(GATING_CE_BAD)/bench.f|' tb/busy.f > $(GATING_CE_BAD)/busy.f
	grep -q "^$(GATING_CE_BAD)/rtl/cps_tile.sv$$" $(GATING_CE_BAD)/bench.f
	grep -q "^-f $(GATING_CE_BAD)/bench.f$$" $(GATING_CE_BAD)/busy.f
	$(call simulate,$(GATING_CE_BAD)/busy.f,cps_top_tb,1,$(GATING_CE_BAD)/busy.log)
	grep "^BENCH PASS" $(GATING_CE_BAD)/busy.log
	! python3 scripts/busy_monitor.py check $(GATING_CE_BAD)/busy.log > $(GATING_CE_BAD)/check.txt
	grep "^GATING FAIL" $(GATING_CE_BAD)/check.txt
	grep "^u_tile_nw\.$(GATING_CE_ROW)" $(GATING_CE_BAD)/check.txt
	test "$$(grep -c "^u_tile_[a-z]*\.$(GATING_CE_ROW)" $(GATING_CE_BAD)/check.txt)" \
	    = "$$(sed -n 's/^GATING FAIL: \([0-9]*\) of .*/\1/p' $(GATING_CE_BAD)/check.txt)"

# Every kind of gate of the RTL forced open in turn, each of which must fail
GATING_EACH := u_tile_ne.g_colour[1].g_bank[2].u_ram.u_gate u_tile_sw.u_restrict_gate \
               u_tile_se.u_prolong_gate u_tile_nw.g_two_lanes.g_lane[1].u_lane_gate \
               u_coarse_gate u_coarse.u_lane_gate u_coarse.u_level1_red.u_gate \
               u_coarse.u_level3.u_gate u_halo_gate u_loader_gate u_phase_gate
.PHONY: check-gating-each

check-gating-each: $(GATING_INPUTS)
	rm -rf $(GATING)/each
	mkdir -p $(GATING)/each
	for gate in $(GATING_EACH); do \
	    folder=$(GATING)/each/$$(echo $$gate | tr -c 'a-z0-9_\n' '_'); \
	    mkdir -p $$folder; \
	    printf '%s\n' "// generated by make check-gating-each" "+define+FORCE_GATE_OPEN=cps_top_tb.dut.$$gate" \
	        "-f tb/busy.f" > $$folder/busy.f; \
	    $(call simulate,$$folder/busy.f,cps_top_tb,1,$$folder/busy.log) || exit 1; \
	    if python3 scripts/busy_monitor.py check $$folder/busy.log > $$folder/check.txt; then \
	        echo "GATING EACH FAIL: $$gate forced open passed"; exit 1; \
	    fi; \
	    grep -q "^GATING FAIL" $$folder/check.txt || exit 1; \
	    echo "gate $$gate forced open: $$(grep -c 'edges over' $$folder/check.txt) failing row"; \
	done
	@echo "GATING EACH PASS: $(words $(GATING_EACH)) gates forced open, each failed"

busy-monitor: $(TILE_SYNTH)/cps_tile.v $(TOP_SYNTH)/cps_top.v scripts/busy_monitor.py
	python3 scripts/busy_monitor.py generate --tile $(TILE_SYNTH)/cps_tile.v --top $(TOP_SYNTH)/cps_top.v

sram-bounds:
	python3 scripts/sram_bounds.py

# The workload with every SRAM clocked in every cycle, as the macros were
# before their gates. The models then make the read data unknown after each
# cycle without an access, so the run fails if a reader takes rdata later
# than the cycle after its access.
.PHONY: check-sram-open

SRAM_OPEN := build/sram_open

check-sram-open: tb/bench.f $(wildcard rtl/*.sv) tb/cps_top_tb.sv
	rm -rf $(SRAM_OPEN)
	mkdir -p $(SRAM_OPEN)/rtl
	for wrapper in rtl/cps_ram_*.sv; do \
	    sed 's/\.enable    (ce),/.enable    (1'"'"'b1),/' $$wrapper > $(SRAM_OPEN)/$$wrapper; \
	done
	test $$(grep -l "enable    (1'b1)" $(SRAM_OPEN)/rtl/cps_ram_*.sv | wc -l) -eq 4
	sed 's|^rtl/cps_ram_|$(SRAM_OPEN)/rtl/cps_ram_|' tb/bench.f > $(SRAM_OPEN)/bench.f
	printf '%s\n' "+test=workload" >> $(SRAM_OPEN)/bench.f
	test $$(grep -c "^$(SRAM_OPEN)/rtl/cps_ram_" $(SRAM_OPEN)/bench.f) -eq 4
	$(call simulate,$(SRAM_OPEN)/bench.f,cps_top_tb,1,$(SRAM_OPEN)/workload.log)
	grep "BENCH PASS" $(SRAM_OPEN)/workload.log

# The bad input is a bank wrapper whose readers see the data a cycle late.
.PHONY: check-sram-open-bad

check-sram-open-bad: check-sram-open tests/cases/cps_ram_256x64_late.sv
	rm -rf $(SRAM_OPEN)/bad
	mkdir -p $(SRAM_OPEN)/bad
	sed 's|^$(SRAM_OPEN)/rtl/cps_ram_256x64.sv$$|tests/cases/cps_ram_256x64_late.sv|' $(SRAM_OPEN)/bench.f \
	    > $(SRAM_OPEN)/bad/bench.f
	grep -q "^tests/cases/cps_ram_256x64_late.sv$$" $(SRAM_OPEN)/bad/bench.f
	! ( $(call simulate,$(SRAM_OPEN)/bad/bench.f,cps_top_tb,1,$(SRAM_OPEN)/bad/workload.log) )
	grep -m 3 "ERROR" $(SRAM_OPEN)/bad/workload.log

# Sign-off power of both levels by unit and cell kind
power-by-unit:
	python3 scripts/power_by_unit.py build/signoff/cps_tile_full build/signoff/cps_top_full \
	    --csv build/signoff/power_by_unit.csv | tee build/signoff/power_by_unit.txt

# ----------------------------------------------------------------------------
# Four-state reset of the routed top's netlist
# ----------------------------------------------------------------------------
# The RTL check's testbench on the routed top with both tiles' netlists and
# the kit's cell models. scan_out is left out of the check, because it
# carries the last flop of each chain, which has no reset in the netlist (in
# the RTL the port is tied low). The bad input leaves the driver of one ring
# output open.
.PHONY: check-reset-x-netlist check-reset-x-netlist-bad

RESET_X_NETLIST := build/reset_x_netlist

$(RESET_X_NETLIST)/reset_x_tb.sv: tb/reset_x_tb.sv
	mkdir -p $(@D)
	sed 's/ || $$isunknown(scan_out)//' $< > $@
	! grep -q 'isunknown(scan_out)' $@

$(RESET_X_NETLIST)/reset_x.f: tb/scan_shift_top.f
	mkdir -p $(@D)
	grep -v -e '^tb/' -e '^+incdir' -e '^build/cps_top/final/cps_top.v$$' $< > $@
	printf '%s\n' $(TOP_FINAL)/cps_top.v $(RESET_X_NETLIST)/reset_x_tb.sv >> $@

check-reset-x-netlist: $(RESET_X_NETLIST)/reset_x.f $(RESET_X_NETLIST)/reset_x_tb.sv $(TOP_FINAL)/cps_top.v \
                       $(TILE_FINAL)/cps_tile.v $(SCAN_SHIFT)/cells/models.done
	$(call simulate,$(RESET_X_NETLIST)/reset_x.f,reset_x_tb,1,$(RESET_X_NETLIST)/reset_x.log)
	grep "RESET-X PASS" $(RESET_X_NETLIST)/reset_x.log

check-reset-x-netlist-bad: $(RESET_X_NETLIST)/reset_x.f $(RESET_X_NETLIST)/reset_x_tb.sv $(TOP_FINAL)/cps_top.v \
                           $(TILE_FINAL)/cps_tile.v $(SCAN_SHIFT)/cells/models.done
	rm -rf $(RESET_X_NETLIST)/bad
	mkdir -p $(RESET_X_NETLIST)/bad
	python3 scripts/open_input.py --netlist $(TOP_FINAL)/cps_top.v --port 'ring_dout[0]' \
	    --out $(RESET_X_NETLIST)/bad/cps_top.v
	sed 's|^$(TOP_FINAL)/cps_top.v$$|$(RESET_X_NETLIST)/bad/cps_top.v|' $(RESET_X_NETLIST)/reset_x.f \
	    > $(RESET_X_NETLIST)/bad/reset_x.f
	grep -q '^$(RESET_X_NETLIST)/bad/cps_top.v$$' $(RESET_X_NETLIST)/bad/reset_x.f
	! ( $(call simulate,$(RESET_X_NETLIST)/bad/reset_x.f,reset_x_tb,1,$(RESET_X_NETLIST)/bad/reset_x.log) )
	grep "RESET-X FAIL" $(RESET_X_NETLIST)/bad/reset_x.log

# ----------------------------------------------------------------------------
# Configuration ring checks on the routed netlists
# ----------------------------------------------------------------------------
# The RTL checks on the routed top with both tiles' netlists, the kit's cell
# models and the memory models. Each run takes up to about five minutes with
# the trials and sets of the RTL runs, which the two counts below can lower.
.PHONY: check-ring-pending-netlist check-ring-reread-netlist check-ring-reset-status-netlist \
        check-ring-defaults-netlist

RING_NETLIST        := build/ring_netlist
RING_NETLIST_INPUTS  = $(TOP_FINAL)/cps_top.v $(TILE_FINAL)/cps_tile.v $(SCAN_SHIFT)/cells/models.done \
                       tb/scan_shift_top.f tb/ring_host.svh
RING_PENDING_TRIALS ?= 48
RING_REREAD_SETS    ?= 24

# $(call ring_netlist_check,NAME,LINE,PLUSARGS): the file list of the top's
# scan check with this build's netlists and tb/NAME_tb.sv in place of its own
define ring_netlist_check
mkdir -p $(RING_NETLIST)/$(1)
grep -v -e '^tb/' -e '^+incdir' -e '^build/cps_top/final/cps_top.v$$' -e '^build/cps_tile/final/cps_tile.v$$' \
    tb/scan_shift_top.f > $(RING_NETLIST)/$(1)/$(1).f
printf '%s\n' $(TILE_FINAL)/cps_tile.v $(TOP_FINAL)/cps_top.v +incdir+tb tb/$(1)_tb.sv $(3) \
    >> $(RING_NETLIST)/$(1)/$(1).f
test $$(grep -c -e '^$(TILE_FINAL)/cps_tile.v$$' -e '^$(TOP_FINAL)/cps_top.v$$' $(RING_NETLIST)/$(1)/$(1).f) -eq 2
$(call simulate,$(RING_NETLIST)/$(1)/$(1).f,$(1)_tb,1,$(RING_NETLIST)/$(1)/$(1).log)
grep "^$(2) PASS" $(RING_NETLIST)/$(1)/$(1).log
endef

check-ring-pending-netlist: $(RING_NETLIST_INPUTS) tb/ring_pending_tb.sv
	$(call ring_netlist_check,ring_pending,RING-PENDING,+trials=$(RING_PENDING_TRIALS))

check-ring-reread-netlist: $(RING_NETLIST_INPUTS) tb/ring_reread_tb.sv
	$(call ring_netlist_check,ring_reread,RING-REREAD,+sets=$(RING_REREAD_SETS))

check-ring-reset-status-netlist: $(RING_NETLIST_INPUTS) tb/ring_reset_status_tb.sv $(RING_CASES)
	$(call ring_netlist_check,ring_reset_status,RING-RESET-STATUS,)

check-ring-defaults-netlist: $(RING_NETLIST_INPUTS) tb/ring_defaults_tb.sv tests/cases/seam.txt $(RING_DEFAULTS_FILES)
	$(call ring_netlist_check,ring_defaults,RING-DEFAULTS,)

# ----------------------------------------------------------------------------
# The top-level testbench's sweeps run on the routed netlists, with scan_en
# low and new random bits on every scan_in bit in every cycle, must give the
# model's phases, and every scan_out must follow the last flop of its chain.
# This backs the setup false paths of the scan ports in the top's functional
# constraints.
.PHONY: check-scan-functional check-scan-functional-bad

SCAN_FUNCTIONAL       ?= build/scan_functional
SCAN_FUNCTIONAL_INPUT := $(TILE_FINAL)/cps_tile.v $(TOP_FINAL)/cps_top.v $(SCAN_SHIFT)/cells/models.done \
                         $(SCAN_FUNCTIONAL)/scan_out_last.svh tb/scan_functional.f tb/cps_top_tb.sv \
                         tb/scan_out_check.sv $(wildcard tb/vectors/sweeps_nvc1.*.hex)

# The last flop of each chain, from the stitch reports. The top's chains come
# first, then four a tile in the order of the top's scan_in bits.
$(SCAN_FUNCTIONAL)/scan_out_last.svh: $(TOP_REPORTS)/scan_chains.txt $(SCAN_CHAIN_LIST)
	mkdir -p $(@D)
	echo "// generated by make from the scan chain reports of cps_top and cps_tile" > $@
	awk '$$1 == "chain" { name = $$NF; gsub(/\\/, "", name); \
	    printf "assign last_flop[%d] = cps_top_tb.dut.\\%s .QN;\n", $$2, name }' $(TOP_REPORTS)/scan_chains.txt >> $@
	base=5; for tile in nw ne sw se; do \
	    awk -v base=$$base -v tile=u_tile_$$tile '$$1 == "chain" { name = $$NF; gsub(/\\/, "", name); \
	        printf "assign last_flop[%d] = cps_top_tb.dut.%s.\\%s .QN;\n", base + $$2, tile, name }' \
	        $(SCAN_CHAIN_LIST) >> $@ || exit 1; \
	    base=$$((base + 4)); \
	done
	test $$(grep -c "^assign last_flop" $@) -eq 21

# The file list adds the folder of the generated part.
$(SCAN_FUNCTIONAL)/scan_functional.f:
	mkdir -p $(@D)
	printf '%s\n' "// generated by make check-scan-functional" "+incdir+$(SCAN_FUNCTIONAL)" \
	    "-f tb/scan_functional.f" > $@

check-scan-functional: $(SCAN_FUNCTIONAL_INPUT) $(SCAN_FUNCTIONAL)/scan_functional.f
	$(call simulate,$(SCAN_FUNCTIONAL)/scan_functional.f,cps_top_tb,1,$(SCAN_FUNCTIONAL)/scan_functional.log)
	grep -E "^ERROR|^scan_out|SCAN-FUNCTIONAL" $(SCAN_FUNCTIONAL)/scan_functional.log
	grep -q "SCAN-FUNCTIONAL PASS" $(SCAN_FUNCTIONAL)/scan_functional.log
	test $$(grep -c "^scan_out\[.*pass$$" $(SCAN_FUNCTIONAL)/scan_functional.log) -eq 21

# The same run with scan_en high for 4 cycles once 1,024 phase words have
# been taken, while colour 0 streams out, must fail the phase comparison. A
# single cycle of shift hung the design instead, and only the watchdog ended
# that run.
check-scan-functional-bad: $(SCAN_FUNCTIONAL_INPUT) $(SCAN_FUNCTIONAL)/scan_functional.f
	rm -rf $(SCAN_FUNCTIONAL)/bad
	mkdir -p $(SCAN_FUNCTIONAL)/bad
	printf '%s\n' "// generated by make check-scan-functional-bad" "-f $(SCAN_FUNCTIONAL)/scan_functional.f" \
	    +scan_en_beat=1024 +scan_en_cycles=4 > $(SCAN_FUNCTIONAL)/bad/scan_functional.f
	! ( $(call simulate,$(SCAN_FUNCTIONAL)/bad/scan_functional.f,cps_top_tb,1,$(SCAN_FUNCTIONAL)/bad/scan_functional.log) )
	grep -E "^ERROR|SCAN-FUNCTIONAL" $(SCAN_FUNCTIONAL)/bad/scan_functional.log
	grep -q "phase mismatch" $(SCAN_FUNCTIONAL)/bad/scan_functional.log
	grep -q "SCAN-FUNCTIONAL FAIL" $(SCAN_FUNCTIONAL)/bad/scan_functional.log

# ----------------------------------------------------------------------------
# Status crossing under core resets
# ----------------------------------------------------------------------------
# rst_n is held low for its minimum length, with its start swept over one
# status transfer (400 points). Every word that the ring end captures must be
# the held word at the rise of its request, and the held word must not change
# while the request can still be seen at the ring end. The bad input is the
# source end of release 1.3, which loads its held word in every cycle of a
# reset.
.PHONY: check-status-hold check-status-hold-bad check-status-hold-netlist

STATUS_HOLD         := build/status_hold
STATUS_HOLD_NETLIST := $(STATUS_HOLD)/netlist
STATUS_HOLD_INPUT   := tb/status_hold.f tb/status_hold_tb.sv $(wildcard rtl/*.sv) $(wildcard models/*.v)
STATUS_HOLD_PROBES  := source_req ring_ack ring_req_sync[0] ring_req_sync[1] \
                       $(foreach bit,$(shell seq 0 25),source_hold[$(bit)] ring_word[$(bit)])

# A smaller count shortens the gate-level run and spaces the starts further apart
STATUS_HOLD_NETLIST_TRIALS ?= 400

check-status-hold: $(STATUS_HOLD_INPUT)
	mkdir -p $(STATUS_HOLD)
	$(call simulate,tb/status_hold.f,status_hold_tb,1,$(STATUS_HOLD)/status_hold.log)
	grep -E "^transfer|^[0-9]* resets|^wrong word" $(STATUS_HOLD)/status_hold.log
	grep "STATUS-HOLD PASS" $(STATUS_HOLD)/status_hold.log

check-status-hold-bad: $(STATUS_HOLD_INPUT) tests/cases/status_hold_bad_load.patch
	rm -rf $(STATUS_HOLD)/bad
	mkdir -p $(STATUS_HOLD)/bad/tb
	cp -r rtl models $(STATUS_HOLD)/bad/
	cp tb/status_hold.f tb/status_hold_tb.sv $(STATUS_HOLD)/bad/tb/
	patch -s -d $(STATUS_HOLD)/bad -p1 < tests/cases/status_hold_bad_load.patch
	cd $(STATUS_HOLD)/bad && ! ( $(call simulate,tb/status_hold.f,status_hold_tb,1,status_hold.log) )
	grep -E "^wrong word" $(STATUS_HOLD)/bad/status_hold.log
	grep "STATUS-HOLD FAIL" $(STATUS_HOLD)/bad/status_hold.log

# The probes read the crossing's flops in the routed top by instance name,
# each as the complement of its QN. A missing flop stops the run.
check-status-hold-netlist: tb/status_hold_tb.sv tb/scan_shift_top.f $(TOP_FINAL)/cps_top.v $(TILE_FINAL)/cps_tile.v \
                           $(SCAN_SHIFT)/cells/models.done
	rm -rf $(STATUS_HOLD_NETLIST)
	mkdir -p $(STATUS_HOLD_NETLIST)
	echo "// generated by make from the status crossing's flops in $(TOP_FINAL)/cps_top.v" \
	    > $(STATUS_HOLD_NETLIST)/status_hold_probes.svh
	awk '$$1 ~ /^S?DF/ && $$2 ~ /^\\u_ring\.u_status_(send|receive)\./ { \
	    name = substr($$2, 2); register = name; sub(/\$$.*/, "", register); probe = ""; \
	    if (register == "u_ring.u_status_send.req") probe = "source_req"; \
	    else if (register == "u_ring.u_status_receive.ack") probe = "ring_ack"; \
	    else if (sub(/^u_ring\.u_status_send\.hold/, "source_hold", register)) probe = register; \
	    else if (sub(/^u_ring\.u_status_receive\.u_req_sync\.stage/, "ring_req_sync", register)) probe = register; \
	    else if (sub(/^u_ring\.u_status_receive\.data/, "ring_word", register)) probe = register; \
	    if (probe != "") printf "assign %s = ~status_hold_tb.dut.\\%s .QN;\n", probe, name }' \
	    $(TOP_FINAL)/cps_top.v >> $(STATUS_HOLD_NETLIST)/status_hold_probes.svh
	set -f; for probe in $(STATUS_HOLD_PROBES); do \
	    test $$(grep -cF "assign $$probe = " $(STATUS_HOLD_NETLIST)/status_hold_probes.svh) -eq 1 \
	    || { echo "STATUS-HOLD FAIL: no single flop for $$probe in $(TOP_FINAL)/cps_top.v"; exit 1; }; \
	done
	test $$(grep -c "^assign" $(STATUS_HOLD_NETLIST)/status_hold_probes.svh) -eq $(words $(STATUS_HOLD_PROBES))
	printf '%s\n' "// generated by make check-status-hold-netlist" > $(STATUS_HOLD_NETLIST)/status_hold.f
	grep -e '^\$$FLOW_HOME/' -e '^build/scan_shift/cells/' -e '^models/' tb/scan_shift_top.f \
	    >> $(STATUS_HOLD_NETLIST)/status_hold.f
	printf '%s\n' $(TILE_FINAL)/cps_tile.v $(TOP_FINAL)/cps_top.v +define+NETLIST +incdir+$(STATUS_HOLD_NETLIST) \
	    +trials=$(STATUS_HOLD_NETLIST_TRIALS) tb/status_hold_tb.sv >> $(STATUS_HOLD_NETLIST)/status_hold.f
	$(call simulate,$(STATUS_HOLD_NETLIST)/status_hold.f,status_hold_tb,1,$(STATUS_HOLD_NETLIST)/status_hold.log)
	grep -E "^transfer|^[0-9]* resets|^wrong word" $(STATUS_HOLD_NETLIST)/status_hold.log
	grep "STATUS-HOLD PASS" $(STATUS_HOLD_NETLIST)/status_hold.log

# ----------------------------------------------------------------------------
# Tile: pr_ beats offered while the tile is idle
# ----------------------------------------------------------------------------
# After a CLEAR, a load with v = 0 and a COMMIT, the tile gets PROLONG at edge
# E0 and a known coarse field over pr_, with its first beat at E0, at E0 - 3
# and at E1, and every halo link looped back as a twin neighbour. Each run
# must take all 512 beats, end its pass, send the seam and edge messages of
# the field and read out its corrected points, the same in every run. The
# RTL runs with one and two lanes. The bad input is the tile of release 1.3,
# whose prolongation clock gate stays shut for a beat taken while it is idle.
.PHONY: check-tile-early-beat check-tile-early-beat-bad check-tile-early-beat-netlist

TILE_EARLY_BEAT         := build/tile_early_beat
TILE_EARLY_BEAT_NETLIST := $(TILE_EARLY_BEAT)/netlist
TILE_EARLY_BEAT_INPUT   := tb/tile_early_beat.f tb/tile_early_beat_tb.sv $(TILE_RTL) models/fakeram_256x64.v \
                           models/ICGx1_ASAP7_75t_R.v

check-tile-early-beat: $(TILE_EARLY_BEAT_INPUT)
	mkdir -p $(TILE_EARLY_BEAT)
	$(call simulate,tb/tile_early_beat.f,tile_early_beat_tb,1,$(TILE_EARLY_BEAT)/tile_early_beat.log)
	grep -E "^run |TILE-EARLY-BEAT" $(TILE_EARLY_BEAT)/tile_early_beat.log
	grep -q "TILE-EARLY-BEAT PASS" $(TILE_EARLY_BEAT)/tile_early_beat.log

check-tile-early-beat-bad: $(TILE_EARLY_BEAT_INPUT) tests/cases/tile_early_beat_bad_gate.patch
	rm -rf $(TILE_EARLY_BEAT)/bad
	mkdir -p $(TILE_EARLY_BEAT)/bad/tb
	cp -r rtl models $(TILE_EARLY_BEAT)/bad/
	cp tb/tile_early_beat.f tb/tile_early_beat_tb.sv $(TILE_EARLY_BEAT)/bad/tb/
	patch -s -d $(TILE_EARLY_BEAT)/bad -p1 < tests/cases/tile_early_beat_bad_gate.patch
	cd $(TILE_EARLY_BEAT)/bad && ! ( $(call simulate,tb/tile_early_beat.f,tile_early_beat_tb,1,tile_early_beat.log) )
	grep -E "^run |TILE-EARLY-BEAT" $(TILE_EARLY_BEAT)/bad/tile_early_beat.log
	grep -q "TILE-EARLY-BEAT FAIL" $(TILE_EARLY_BEAT)/bad/tile_early_beat.log

check-tile-early-beat-netlist: tb/tile_early_beat_tb.sv tb/scan_shift.f $(TILE_FINAL)/cps_tile.v \
                               $(SCAN_SHIFT)/cells/models.done
	rm -rf $(TILE_EARLY_BEAT_NETLIST)
	mkdir -p $(TILE_EARLY_BEAT_NETLIST)
	printf '%s\n' "// generated by make check-tile-early-beat-netlist" > $(TILE_EARLY_BEAT_NETLIST)/tile_early_beat.f
	grep -e '^\$$FLOW_HOME/' -e '^build/scan_shift/cells/' -e '^models/' tb/scan_shift.f \
	    >> $(TILE_EARLY_BEAT_NETLIST)/tile_early_beat.f
	printf '%s\n' $(TILE_FINAL)/cps_tile.v +define+NETLIST tb/tile_early_beat_tb.sv \
	    >> $(TILE_EARLY_BEAT_NETLIST)/tile_early_beat.f
	$(call simulate,$(TILE_EARLY_BEAT_NETLIST)/tile_early_beat.f,tile_early_beat_tb,1,$(TILE_EARLY_BEAT_NETLIST)/tile_early_beat.log)
	grep -E "^run |TILE-EARLY-BEAT" $(TILE_EARLY_BEAT_NETLIST)/tile_early_beat.log
	grep -q "TILE-EARLY-BEAT PASS" $(TILE_EARLY_BEAT_NETLIST)/tile_early_beat.log

# ============================================================================
# Flat timing and the targets outside sign-off
# ============================================================================
.PHONY: flat-timing check-targets check-targets-bad

# ----------------------------------------------------------------------------
# Flat timing across both levels
# ----------------------------------------------------------------------------
# Both levels are read as netlists, the tile once and linked four times, with
# each level's parasitics. FLAT_STAGE = place times the placed netlists
# without parasitics or clock trees, before the routed layouts exist. Each
# mode and corner runs in a session of its own. A new run clears only the
# files of the last one in FLAT_OUT, because the scratch folders of other runs
# may lie below it.
FLAT_STAGE          ?= final
FLAT_OUT            ?= build/flat$(if $(filter place,$(FLAT_STAGE)),/place)
FLAT_TOP_NETLIST    ?= $(if $(filter place,$(FLAT_STAGE)),$(TOP_PLACE)/cps_top_place.v,$(TOP_FINAL)/cps_top.v)
FLAT_TILE_NETLIST   ?= $(if $(filter place,$(FLAT_STAGE)),$(TILE_PLACE)/cps_tile_place.v,$(TILE_FINAL)/cps_tile.v)
FLAT_TOP_SPEF       ?= $(if $(filter place,$(FLAT_STAGE)),,$(TOP_FINAL)/cps_top.spef)
FLAT_TILE_SPEF      ?= $(if $(filter place,$(FLAT_STAGE)),,$(TILE_FINAL)/cps_tile.spef)
FLAT_CLOCKS         ?= $(if $(filter place,$(FLAT_STAGE)),ideal,propagated)
FLAT_TOP_SDC_func   := constraints/cps_top.sdc
FLAT_TOP_SDC_shift  := constraints/cps_top_shift.sdc
FLAT_TILE_SDC_func  := constraints/cps_tile.sdc
FLAT_TILE_SDC_shift := constraints/cps_tile_shift.sdc

# $(call flat_run,MODE,CORNER): a failed run is listed and the others go on
define flat_run
FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(FLAT_OUT) FLAT_CLOCKS=$(FLAT_CLOCKS) \
FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
FLAT_TOP_SDC=$(FLAT_TOP_SDC_$(1)) FLAT_TILE_SDC="$(FLAT_TILE_SDC_$(1))" \
    $(call route_script,scripts/flat_timing.tcl,$(FLAT_OUT)/flat_$(1)_$(2).log) \
    || echo "$(1) $(2)" >> $(FLAT_OUT)/failed.txt
endef

flat-timing: $(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_TILE_SPEF) \
             scripts/flat_timing.tcl constraints/cps_top.sdc constraints/cps_top_shift.sdc \
             $(wildcard constraints/cps_tile*.sdc)
	mkdir -p $(FLAT_OUT)
	rm -f $(FLAT_OUT)/*.txt $(FLAT_OUT)/*.log $(FLAT_OUT)/inputs.md5
	md5sum $(filter-out %.tcl %.sdc,$^) > $(FLAT_OUT)/inputs.md5
	$(call flat_run,func,slow)
	$(call flat_run,func,fast)
	$(call flat_run,shift,slow)
	$(call flat_run,shift,fast)
	grep -h "^FLAT" $(FLAT_OUT)/flat_*.log
	test ! -s $(FLAT_OUT)/failed.txt

# ----------------------------------------------------------------------------
# Targets that sign-off does not measure
# ----------------------------------------------------------------------------
TARGET_LEFS = $(TILE_VIEWS)/cps_tile.lef \
              $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
              $(foreach macro,fakeram_256x64 $(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# $(call check_targets,TOP_DEF)
define check_targets
python3 scripts/check_targets.py --tile-def $(TILE_FINAL)/cps_tile.def --top-def $(1) \
    $(foreach lef,$(TARGET_LEFS),--lef $(lef)) --rtl rtl --flat build/flat \
    --tile-reports $(TILE_FINAL) --top-reports $(TOP_FINAL)
endef

check-targets: $(TILE_FINAL)/cps_tile.def $(TOP_FINAL)/cps_top.def scripts/check_targets.py
	$(call check_targets,$(TOP_FINAL)/cps_top.def)

# A top with wide channels and a pin on a notch edge must fail the check.
check-targets-bad: $(TILE_FINAL)/cps_tile.def scripts/check_targets.py tests/cases/check_targets_bad_top.def
	mkdir -p build/flat
	! $(call check_targets,tests/cases/check_targets_bad_top.def) > build/flat/check_targets_bad.log
	grep "FAIL  top: channel u_tile_se to u_tile_sw" build/flat/check_targets_bad.log
	grep "FAIL  top: pin sides" build/flat/check_targets_bad.log

# ----------------------------------------------------------------------------
# Static drop under a tile, from the bumps
# ----------------------------------------------------------------------------
# The sign-off command's ir check draws each tile's power at one node, so the
# drop under each tile placement is checked here with the tile drawing its
# power over its whole area, and with the top's own load added
# (doc/floorplan.rst, section 8.11). Every cell draws the power of its row in
# its level's sign-off run, so the check follows the top's sign-off.
.PHONY: check-tile-feed-ir check-tile-feed-ir-bad

TILE_FEED_IR     := build/tile_feed_ir
FEED_IR_TILE_RUN := build/signoff/cps_tile_full
FEED_IR_TOP_RUN  := build/signoff/cps_top_full
TILE_PLACEMENTS   = $(shell awk '$$1 == "-" && $$3 == "cps_tile" { print $$2 }' $(TOP_FINAL)/cps_top.def)
FEED_IR_LEFS      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                    $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                    $(foreach macro,fakeram_256x64 $(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
FEED_IR_INPUTS    = $(TILE_BUILD)/final.done $(TOP_FINAL)/cps_top.def flow/cps_top/pdn.tcl flow/cps_tile/pdn.tcl \
                    $(addprefix scripts/,signoff_load.py tile_feed_ir.tcl bump_sources.py grid_resistance.tcl \
                      flat_grid_def.py flat_grid_ir.tcl tile_feed_ir_report.py)

# $(call tile_load,OUT,TILE_RUN,SCALE)
define tile_load
python3 scripts/signoff_load.py --run $(2) --def $(TILE_FINAL)/cps_tile.def --config signoff/cps_tile.toml \
    --scale $(3) --out $(1)/tile_power.txt --summary $(1)/tile_load.txt
endef

# $(call tile_feed_ir,OUT,TILE_SCALE): the loads of both levels, the tile
# alone under each placement, then the whole chip with every tile in place
define tile_feed_ir
mkdir -p $(1)
test -n "$(TILE_PLACEMENTS)"
$(call tile_load,$(1),$(FEED_IR_TILE_RUN),$(2))
python3 scripts/signoff_load.py --run $(FEED_IR_TOP_RUN) --def $(TOP_FINAL)/cps_top.def --config signoff/cps_top.toml \
    --partition cps_tile=$(FEED_IR_TILE_RUN) --out $(1)/top_power.txt --summary $(1)/top_load.txt
for placement in $(TILE_PLACEMENTS); do \
    mkdir -p $(1)/$$placement && \
    python3 scripts/bump_sources.py --def $(TOP_FINAL)/cps_top.def --instance $$placement \
        --instance-def $(TILE_FINAL)/cps_tile.def --frame-out $(1)/$$placement/frame.txt \
        --vdd-out $(1)/$$placement/vdd.vsrc --vss-out $(1)/$$placement/vss.vsrc || exit 1; \
done
python3 scripts/bump_sources.py --def $(TOP_FINAL)/cps_top.def --vdd-out $(1)/vdd.vsrc --vss-out $(1)/vss.vsrc
IR_OUT=$(1) IR_LEFS="$(FEED_IR_LEFS)" IR_TILE_DEF=$(TILE_FINAL)/cps_tile.def IR_TILE_POWER=$(1)/tile_power.txt \
IR_VOLTS=0.7 IR_PLACEMENTS="$(TILE_PLACEMENTS)" IR_TOP_PDN=flow/cps_top/pdn.tcl IR_TILE_PDN=flow/cps_tile/pdn.tcl \
    $(call route_script,scripts/tile_feed_ir.tcl,$(1)/tile.log)
python3 scripts/flat_grid_def.py --top-def $(TOP_FINAL)/cps_top.def --tile-def $(TILE_FINAL)/cps_tile.def \
    $(foreach lef,$(FEED_IR_LEFS),--lef $(lef)) --out $(1)/flat.def
IR_OUT=$(1) IR_LEFS="$(FEED_IR_LEFS)" IR_FLAT_DEF=$(1)/flat.def IR_TILE_POWER=$(1)/tile_power.txt \
IR_TOP_POWER=$(1)/top_power.txt IR_VOLTS=0.7 IR_VSRC_VDD=$(1)/vdd.vsrc IR_VSRC_VSS=$(1)/vss.vsrc \
    $(call route_script,scripts/flat_grid_ir.tcl,$(1)/flat.log)
python3 scripts/tile_feed_ir_report.py --dir $(1) --volts 0.7 --total-pct 3 --top-pct 2
cat $(1)/tile_feed_ir.txt
endef

check-tile-feed-ir: $(FEED_IR_INPUTS)
	rm -rf $(TILE_FEED_IR)/good
	$(call tile_feed_ir,$(TILE_FEED_IR)/good,1)
	grep -q "TILE-FEED-IR PASS" $(TILE_FEED_IR)/good/tile_feed_ir.txt

# Ten times the tile's power must fail the check. A power table that lacks
# one SRAM's row, or whose SRAM draws 1 mW more than the run reports, must
# stop the load.
check-tile-feed-ir-bad: $(FEED_IR_INPUTS)
	rm -rf $(TILE_FEED_IR)/bad
	$(call tile_feed_ir,$(TILE_FEED_IR)/bad,10)
	grep -q "TILE-FEED-IR FAIL" $(TILE_FEED_IR)/bad/tile_feed_ir.txt
	mkdir -p $(TILE_FEED_IR)/bad/no_row/power $(TILE_FEED_IR)/bad/more_power/power
	cp $(FEED_IR_TILE_RUN)/report.json $(TILE_FEED_IR)/bad/no_row/
	cp $(FEED_IR_TILE_RUN)/report.json $(TILE_FEED_IR)/bad/more_power/
	awk -F'\t' '!($$2 == "fakeram_256x64" && !removed++)' $(FEED_IR_TILE_RUN)/power/instances.tsv \
	    > $(TILE_FEED_IR)/bad/no_row/power/instances.tsv
	awk 'BEGIN { FS = OFS = "\t" } $$2 == "fakeram_256x64" && !raised++ { $$3 += 0.001; $$6 += 0.001 } 1' \
	    $(FEED_IR_TILE_RUN)/power/instances.tsv > $(TILE_FEED_IR)/bad/more_power/power/instances.tsv
	! ( $(call tile_load,$(TILE_FEED_IR)/bad/no_row,$(TILE_FEED_IR)/bad/no_row,1) ) \
	    > $(TILE_FEED_IR)/bad/no_row/load.log
	grep "SIGNOFF-LOAD FAIL: instances of .* without a row" $(TILE_FEED_IR)/bad/no_row/load.log
	! ( $(call tile_load,$(TILE_FEED_IR)/bad/more_power,$(TILE_FEED_IR)/bad/more_power,1) ) \
	    > $(TILE_FEED_IR)/bad/more_power/load.log
	grep "SIGNOFF-LOAD FAIL: the load sums to" $(TILE_FEED_IR)/bad/more_power/load.log

# ----------------------------------------------------------------------------
# Static drop of the top: split at the worst tile, and drop map
# ----------------------------------------------------------------------------
# Both read the drop analysis of a sign-off run of the top (IR_RUN). The map
# is committed as runs/img/cps_top_ir_$(IR_RUN_NUMBER).png.
.PHONY: ir-breakdown image-ir-top

IR_RUN        ?= build/signoff/cps_top_full
IR_RUN_NUMBER ?= latest
IR_SCALE_PCT  ?= 2.0
IR_LEFS        = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(TILE_VIEWS)/cps_tile.lef \
                 $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

ir-breakdown: $(TOP_FINAL)/cps_top.def scripts/ir_breakdown.py
	for rail in VDD VSS; do \
	    python3 scripts/ir_breakdown.py --ir $(IR_RUN)/ir --def $(TOP_FINAL)/cps_top.def \
	        $(foreach lef,$(IR_LEFS),--lef $(lef)) --rail $$rail \
	        --instance $$(awk -F, -v rail=$$rail 'NR > 1 && $$1 ~ /^u_tile_/ { drop = rail == "VDD" ? 0.7 - $$6 : $$6; \
	            if (drop > worst) { worst = drop; name = $$1 } } END { print name }' $(IR_RUN)/ir/$$rail.voltage.csv) \
	        || exit 1; \
	done

image-ir-top: $(TOP_FINAL)/cps_top.def scripts/ir_map.py
	mkdir -p runs/img
	python3 scripts/ir_map.py --voltage $(IR_RUN)/ir/VDD.voltage.csv --def $(TOP_FINAL)/cps_top.def \
	    $(foreach lef,$(filter-out %asap7_tech_1x_201209.lef,$(IR_LEFS)),--lef $(lef)) \
	    --scale-pct $(IR_SCALE_PCT) --out runs/img/cps_top_ir_$(IR_RUN_NUMBER).png

# ----------------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------------
# One whole sign-off run at a time: the tile first, because the top's levels
# check reads the tile's verdict on the same GDS. The project's own checks
# then run one after another beside the top's sign-off, on inputs that are
# all built before, so that no two makes build the same file. The drop check
# loads the power tables of both runs, so it starts when the top's run ends,
# and it runs even where that run fails.
.PHONY: signoff signoff-top signoff-inputs signoff-checks signoff-top-then-drop

SIGNOFF_JOBS ?= 10
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) --no-print-directory signoff-tile
	$(MAKE) --no-print-directory signoff-inputs
	$(MAKE) --no-print-directory -k -j 2 signoff-top-then-drop signoff-checks

signoff-inputs: $(TOP_FINAL)/cps_top.gds $(foreach corner,slow typical fast,$(TILE_VIEWS)/cps_tile_$(corner).lib) \
                $(SCAN_SHIFT)/cells/models.done

signoff-top-then-drop:
	status=0; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory -k -j 1 check-tile-feed-ir check-tile-feed-ir-bad || status=1; \
	exit $$status

# Every check runs even where one fails, so that a miss listed in tb/pending
# (flat timing in release 1.2) leaves the others judged; make still fails.
signoff-checks:
	$(MAKE) --no-print-directory -k -j 1 flat-timing check-targets check-targets-bad \
	    check-reset-x check-reset-x-bad \
	    check-coarse-mean check-coarse-mean-bad check-mutant-pass-running check-mutant-pass-running-bad \
	    check-mutant-idle-step check-mutant-idle-step-bad \
	    check-gating check-gating-bad check-gating-ce-bad check-gating-each check-sram-open check-sram-open-bad \
	    check-scan-shift check-scan-shift-bad check-scan-functional check-scan-functional-bad \
	    check-reset-x-netlist check-reset-x-netlist-bad \
	    check-ring-pending check-ring-pending-bad check-ring-pending-netlist \
	    check-ring-pending-late check-ring-pending-late-bad \
	    check-ring-reread check-ring-reread-bad check-ring-reread-netlist \
	    check-ring-reset-status check-ring-reset-status-bad check-ring-reset-status-netlist \
	    check-ring-defaults check-ring-defaults-bad check-ring-defaults-netlist \
	    check-status-hold check-status-hold-bad check-status-hold-netlist \
	    check-tile-early-beat check-tile-early-beat-bad check-tile-early-beat-netlist

# The bump feed points of the static drop follow the routed M9 straps, so
# they are written again from the final DEF. A change shows in git status.
signoff-top: $(TOP_FINAL)/cps_top.gds $(foreach corner,slow typical fast,$(TILE_VIEWS)/cps_tile_$(corner).lib) \
             scripts/bump_sources.py
	python3 scripts/bump_sources.py --def $(TOP_FINAL)/cps_top.def --toml signoff/cps_top_common.toml
	signoff run signoff/cps_top.toml --out build/signoff/cps_top_full -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

