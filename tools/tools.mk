# ============================================================================
# tools.mk : command lines of the synthesis, layout and proof tools
# ============================================================================

SYNTHESIS   ?= gatesyn
ROUTER      ?= laypnr
SIMULATOR   ?= poppy
EQUIVALENCE ?= eqcheck
THREADS     ?= 4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Load enables of fewer bits keep their multiplexers (doc/power.rst, section 3)
SYNTH_GATE_MIN_BITS ?= 16
SYNTH_GATE_EXCEPT   ?= u_ring.*

# $(call synthesize,TOP,FILES,SDC,OUT_DIR,MACROS)
define synthesize
mkdir -p $(4)
SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) SYNTH_MACROS="$(5)" \
SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
SYNTH_GATE_MIN_BITS=$(SYNTH_GATE_MIN_BITS) SYNTH_GATE_EXCEPT="$(SYNTH_GATE_EXCEPT)" \
$(SYNTHESIS) tools/synth.tcl > $(4)/synth.log 2>&1 || (tail -20 $(4)/synth.log; exit 1)
grep -E "FLOW-040|SEQ-011|SLVT share" $(4)/synth.log
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The stock flow runs every stage on the router.
export OPENROAD_EXE := $(shell command -v $(ROUTER))

# Settings of the router's own that the top's repair steps source
export ROUTER_REPAIR_SETTINGS := $(CURDIR)/tools/repair_settings.tcl

# Hold repair options of the router's own that the tile's routed repair sources
export ROUTER_HOLD_SETTINGS := $(CURDIR)/tools/hold_settings.tcl

# Grid options of the router's own that the drop checks source
export ROUTER_GRID_SETTINGS := $(CURDIR)/tools/grid_settings.tcl

# $(call route_script,SCRIPT,LOG): an OpenROAD-command script in the router
define route_script
$(ROUTER) -threads $(THREADS) -exit $(1) > $(2) 2>&1 || (tail -30 $(2); exit 1)
endef

# $(call sdc_clean,LOG): no constraint in the log named an object that is missing
define sdc_clean
! grep -E "WARNING STA-.*(not found|does nothing)" $(1)
endef

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# $(call simulate,FILE_LIST,TOP,SEED,LOG)
define simulate
$(SIMULATOR) sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS) > $(4) 2>&1 || (tail -30 $(4); exit 1)
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# $(call equivalence,TOP,FILES,NETLIST,STAGES,WORK_DIR,LIBS)
# The checker refuses linked paths and inputs in its own folder, so it runs in
# the resolved folder with its inputs one level down. Scan outputs leave both
# sides, and scan_en is held low.
define equivalence
rm -rf $(5) && mkdir -p $(5)/golden $(5)/candidate
$(SYNTHESIS) ref --top $(1) $(foreach lib,$(6),--lib $(lib)) --remove-port scan_out \
    --findings $(5)/golden/findings.txt -o $(5)/golden/$(1)_ref.v $(2) > $(5)/ref.log 2>&1 \
    || (tail -20 $(5)/ref.log; exit 1)
sed -e 's/^\(\s*\)output \(\[[0-9]*:[0-9]*\] \)\?scan_out;/\1wire \2scan_out;/' \
    -e '/^module $(1)/,/);/s/\bscan_out,\s*//; /^module $(1)/,/);/s/,\s*scan_out)/)/' \
    $(3) > $(5)/candidate/$(1).v
cp -r $(4) $(5)/golden/stages
printf '%s\n' \
    "input_paths:" \
    "  - ['golden/$(1)_ref.v', 'golden/$(1)_ref.v.boxes']" \
    "  - ['candidate/$(1).v', 'golden/$(1)_ref.v.boxes']" \
    "verilog_design1_top: '$(1)'" \
    "verilog_design2_top: '$(1)'" \
    "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(6),'$(lib)'))]" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: ['clk']" \
    "constants: {scan_en: 0}" \
    "hints: ['golden/stages']" \
    "threads: $(THREADS)" \
    "budget_wall_s: 1500" \
    "report_json: report.json" \
    > $(5)/job.yaml
cd $$(realpath $(5)) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; \
    status=$$?; tail -5 eqcheck.log; exit $$status
endef

# $(call equivalence_rtl,TOP,GOLDEN_FILES,CANDIDATE_FILES,WORK_DIR,LIBS,EXPECT)
# Two RTL versions of one block, from one cycle of rst_n low, with every output
# compared in every cycle. The candidate is synthesized with all registers
# kept, because a joined pair left the search without a relation and the
# proof undecided. EXPECT is equal, or differ for a bad input, which passes
# only on a difference found.
define equivalence_rtl
rm -rf $(4) && mkdir -p $(4)/golden $(4)/candidate
$(SYNTHESIS) ref --top $(1) --findings $(4)/golden/findings.txt -o $(4)/golden/$(1)_ref.v $(2) \
    > $(4)/ref.log 2>&1 || (tail -20 $(4)/ref.log; exit 1)
$(SYNTHESIS) -e "set_thread_count $(THREADS)" $(foreach lib,$(5),"read_liberty $(lib)") \
    set_keep_registers "set_register_policy keep" "set_design_rules -same_polarity" \
    "read_rtl -top $(1) $(3)" "synthesize -stages $(4)/golden/stages" \
    "write_netlist $(4)/candidate/$(1).v" > $(4)/synth.log 2>&1 || (tail -20 $(4)/synth.log; exit 1)
printf '%s\n' \
    "input_paths:" \
    "  - ['golden/$(1)_ref.v', 'golden/$(1)_ref.v.boxes']" \
    "  - ['candidate/$(1).v', 'golden/$(1)_ref.v.boxes']" \
    "verilog_design1_top: '$(1)'" \
    "verilog_design2_top: '$(1)'" \
    "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(5),'$(lib)'))]" \
    "mode: reset" \
    "reset: {rst_n: 0}" \
    "reset_cycles: 1" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: ['clk']" \
    "hints: ['golden/stages']" \
    "threads: $(THREADS)" \
    "budget_wall_s: 600" \
    "report_json: report.json" \
    "trace_vcd: difference.vcd" \
    > $(4)/job.yaml
cd $$(realpath $(4)) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; \
    status=$$?; tail -3 eqcheck.log; \
    case "$(6)" in equal) exit $$status ;; differ) test $$status -eq 1 ;; *) exit 2 ;; esac
endef

comma := ,
