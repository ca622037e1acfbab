# ====================================================================
# tools.mk : commands of the synthesis, layout and proof tools
# ====================================================================

SYNTH_SCRIPT := tools/synth.tcl
LAYOUT_EXE   := /usr/local/bin/laypnr
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS       := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SLOW_LIBS    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# ====================================================================
# Synthesis
# ====================================================================
# The flat netlist comes from the first run. The second keeps every
# module apart only to count cells by unit.
define synthesize
gatesyn $(SYNTH_SCRIPT) netlist $(SYNTH_DIR) $(FUNC_SDC) $(DESIGN) $(RTL_FILES) \
    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
gatesyn $(SYNTH_SCRIPT) units $(SYNTH_DIR)/units $(FUNC_SDC) $(DESIGN) $(RTL_FILES) \
    > $(SYNTH_DIR)/units.log 2>&1 || { tail -20 $(SYNTH_DIR)/units.log; exit 1; }
grep -E 'FLOW-04[0-2]|OUT-012|MAP-008|ERROR' $(SYNTH_DIR)/synth.log || true
endef

# ====================================================================
# Layout
# ====================================================================
# laypnr's tree builder spends skew on timing unless -max_skew bounds
# it. At 0.15 ns it spread each gated branch by 0.09 to 0.11 ns on
# purpose. flow/cts_pre.tcl adds CTS_TREE_LIMITS to the tree's options.
# A revision's make fragment may give its own CTS_MAX_SKEW, and a slew
# aim at the registers in CTS_MAX_SLEW, which -max_slew takes only here.
# Unset, the tool keeps its own aim of 84 ps.
CTS_MAX_SKEW ?= 0.03
CTS_MAX_SLEW ?=
LAYOUT_TOOLS  = OPENROAD_EXE=$(LAYOUT_EXE) \
    CTS_TREE_LIMITS='-max_skew $(CTS_MAX_SKEW)$(if $(CTS_MAX_SLEW), -max_slew $(CTS_MAX_SLEW))'

# The layout database is read only by the layout tool, so the placed
# design leaves it as DEF and Verilog.
define export-placed
printf '%s\n' 'read_db $<' 'write_def $(PLACED_DEF)' 'write_verilog $(PLACED_NETLIST)' > $(PLACE_DIR)/export.tcl
$(LAYOUT_EXE) -no_init -no_splash -threads $(FLOW_THREADS) -exit $(PLACE_DIR)/export.tcl \
    > $(PLACE_DIR)/export.log 2>&1 || { tail -20 $(PLACE_DIR)/export.log; exit 1; }
endef

# ====================================================================
# Equivalence
# ====================================================================
# The checker refuses a path through a link and inputs in its own
# folder, so it runs in the real folder with its inputs one below.
# Scan is compared in functional mode, with scan_en held low. The scan
# outputs, which the RTL ties low, are taken off both designs.
EQUIV_WALL_S := 3600
comma        := ,
space        := $(subst ,, )
EQUIV_LIBS   := $(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIBS),'$(lib)'))

define check-equivalence
rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
    > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
sed -E -e '/^module $(DESIGN)[ (]/,/\);/{/^ *scan_out,$$/d; s/, *scan_out\);/);/}' \
    -e 's/^( *)output (\[11:0\] )?scan_out;/\1wire \2scan_out;/' \
    $(PLACED_NETLIST) > $(EQUIV_DIR)/in/$(DESIGN).v
grep -q '^ *wire \[11:0\] scan_out;' $(EQUIV_DIR)/in/$(DESIGN).v
if sed -n '/^module $(DESIGN)[ (]/,/);/p' $(EQUIV_DIR)/in/$(DESIGN).v | grep -q scan_out; then \
    echo 'scan_out is still a port of the netlist copy'; exit 1; fi
cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
printf '%s\n' \
    "input_paths:" \
    "  - ['in/ref.v', 'in/ref.v.boxes']" \
    "  - ['in/$(DESIGN).v', 'in/ref.v.boxes']" \
    "verilog_design1_top: $(DESIGN)" \
    "verilog_design2_top: $(DESIGN)" \
    "liberty_files: [$(EQUIV_LIBS)]" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: [clk_core, clk_apb]" \
    "control_rule: off" \
    "constants: {scan_en: 0}" \
    "hints: ['in/stages']" \
    "threads: $(FLOW_THREADS)" \
    "budget_wall_s: $(EQUIV_WALL_S)" \
    "report_json: report.json" \
    "log_file: eqcheck.log" \
    > $(EQUIV_DIR)/job.yaml
cd "$$(realpath $(EQUIV_DIR))" && { eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$$?; }; \
    tail -5 run.log; exit $$status
endef

# ====================================================================
# Four-state reset check
# ====================================================================
# The simulator starts every flop and memory unknown, then holds both
# resets at their minimum lengths. XCHECK_RTL names the RTL folder, so
# the same recipe runs on a copy with a planted fault.
XCHECK_RTL ?= rtl
define four-state-check
mkdir -p $(XCHECK_DIR)
{ printf '%s\n' $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
    $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v; \
  printf '%s\n' $(patsubst rtl/%,$(XCHECK_RTL)/%,$(RTL_FILES)) tests/xcheck/sched_xcheck_tb.sv; } > $(XCHECK_DIR)/files.f
poppy sim -DFUNCTIONAL -f $(XCHECK_DIR)/files.f --top sched_xcheck_tb > $(XCHECK_DIR)/sim.log 2>&1 \
    && grep -q '^XCHECK PASS' $(XCHECK_DIR)/sim.log \
    || { grep -m5 -E 'error|XCHECK' $(XCHECK_DIR)/sim.log; exit 1; }
grep '^XCHECK' $(XCHECK_DIR)/sim.log
endef

# ====================================================================
# Scan shift check
# ====================================================================
# The routed netlist runs from unknown flops with the kit's cell models
# and no timing. The simulator's zero-delay flops lose no bit behind the
# clock tree, so the models need no delay on Q. SCAN_DIR holds the
# expected chain lengths as plusargs in lengths.f.
define scan-shift-check
{ printf '%s\n' $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
    $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(SCAN_NETLIST) tests/scan/sched_scan_tb.sv; \
  cat $(SCAN_DIR)/lengths.f; } > $(SCAN_DIR)/files.f
poppy sim -DFUNCTIONAL -nospecify --threads $(FLOW_THREADS) --build-threads $(FLOW_THREADS) \
    -f $(SCAN_DIR)/files.f --top sched_scan_tb > $(SCAN_DIR)/sim.log 2>&1 \
    && grep -q '^SCAN PASS' $(SCAN_DIR)/sim.log \
    || { grep -i -E '^chain|error|SCAN' $(SCAN_DIR)/sim.log | head -30; exit 1; }
grep -E '^(chain|SCAN)' $(SCAN_DIR)/sim.log
endef
