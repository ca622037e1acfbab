# ====================================================================
# eco.mk : layout and proof tool commands of the A1 respin
# ====================================================================

# ==================================================================
# Metal-only layout stage
# ==================================================================
# laypnr's detailed_route cures antennas with repeaters unless it is
# held to metal bridges, and no cell may be added.
ECO_ROUTE_OPTIONS := -bridge_antennas

# $(1) output folder, $(2) edit scripts, run on the routed A0 database
define eco-layout
mkdir -p $(1)
ECO_DB_IN=$(A0_FINAL_ODB) ECO_EDITS='$(2)' ECO_OUT=$(1) ECO_FLOW_DIR=flow ECO_THREADS=$(FLOW_THREADS) $(A1_LAYERS) \
    ECO_ROUTE_OPTIONS='$(ECO_ROUTE_OPTIONS)' \
    $(LAYOUT_EXE) -no_init -no_splash -threads $(FLOW_THREADS) -exit eco/eco_stage.tcl \
    > $(1)/eco.log 2>&1 || { grep -E 'ERROR|Error|^ECO' $(1)/eco.log | tail -20; exit 1; }
grep -E '^ECO|DRT-0199' $(1)/eco.log | tail -12
endef

# ==================================================================
# Equivalence of an ECO netlist with its patched RTL
# ==================================================================
# As check-equivalence in tools.mk, with $(1) the folder, $(2) the
# netlist, $(3) the RTL files and $(4) the hint folders, if any.
define eco-equivalence
rm -rf $(1) && mkdir -p $(1)/in
gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
    --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(3) \
    > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
sed -E -e '/^module $(DESIGN)[ (]/,/\);/{/^ *scan_out,$$/d; s/, *scan_out\);/);/}' \
    -e 's/^( *)output (\[11:0\] )?scan_out;/\1wire \2scan_out;/' \
    $(2) > $(1)/in/$(DESIGN).v
grep -q '^ *wire \[11:0\] scan_out;' $(1)/in/$(DESIGN).v
if sed -n '/^module $(DESIGN)[ (]/,/);/p' $(1)/in/$(DESIGN).v | grep -q scan_out; then \
    echo 'scan_out is still a port of the netlist copy'; exit 1; fi
$(foreach hint,$(4),cp -r $(hint) $(1)/in/$(notdir $(hint));)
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
    $(if $(4),"hints: [$(subst $(space),$(comma)$(space),$(foreach hint,$(4),'in/$(notdir $(hint))'))]") \
    "threads: $(FLOW_THREADS)" \
    "budget_wall_s: $(EQUIV_WALL_S)" \
    "report_json: report.json" \
    "log_file: eqcheck.log" \
    > $(1)/job.yaml
cd "$$(realpath $(1))" && { eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$$?; }; \
    tail -3 run.log; exit $$status
endef
