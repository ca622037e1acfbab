# ====================================================================
# checks.mk : simulator and layout commands of the added checks
# ====================================================================

# ====================================================================
# Four-state reset check on the routed netlist
# ====================================================================
# The netlist runs from unknown flops with the kit's cell models and no
# timing, as in the scan shift check. The reset bench is the RTL's own,
# with XCHECK_NETLIST defined so that scan_out is reported, not judged.
define four-state-netlist-check
test -s $(XCHECK_NETLIST) || { echo 'no netlist $(XCHECK_NETLIST)'; exit 1; }
mkdir -p $(XCHECK_NETLIST_DIR)
printf '%s\n' $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
    $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(XCHECK_NETLIST) tests/xcheck/sched_xcheck_tb.sv > $(XCHECK_NETLIST_DIR)/files.f
poppy sim -DFUNCTIONAL -DXCHECK_NETLIST -nospecify --threads $(FLOW_THREADS) --build-threads $(FLOW_THREADS) \
    -f $(XCHECK_NETLIST_DIR)/files.f --top sched_xcheck_tb > $(XCHECK_NETLIST_DIR)/sim.log 2>&1 \
    && grep -q '^XCHECK PASS' $(XCHECK_NETLIST_DIR)/sim.log \
    || { grep -i -m8 -E 'error|XCHECK' $(XCHECK_NETLIST_DIR)/sim.log; exit 1; }
grep '^XCHECK' $(XCHECK_NETLIST_DIR)/sim.log
endef

# ====================================================================
# Clock tree script on a bad floorplan
# ====================================================================
# $(call layout-script,SCRIPT,LOG) runs one Tcl script in the layout
# tool. The tree limits that the flow gives the tool are set as well,
# because flow/cts_pre.tcl adds them to the tree options.
layout-script = $(LAYOUT_TOOLS) $(LAYOUT_EXE) -no_init -no_splash -threads $(FLOW_THREADS) \
    -exit $(1) > $(2) 2>&1

# ====================================================================
# Interrupt events across core resets
# ====================================================================
# $(call reset-events-check,DESIGN_JSON,DIR) runs the directed
# four-state bench on the RTL files that DESIGN_JSON lists, from
# unknown flops and memories, and passes only on its PASS line.
define reset-events-check
mkdir -p $(2)
{ printf '%s\n' $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
    $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v; \
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(1); \
  echo tests/reset_events/sched_reset_events_tb.sv; } > $(2)/files.f
poppy sim -DFUNCTIONAL -f $(2)/files.f --top sched_reset_events_tb > $(2)/sim.log 2>&1 \
    && grep -q '^RESET EVENTS PASS' $(2)/sim.log \
    || { grep -m12 -E 'RESET EVENTS|rror' $(2)/sim.log; exit 1; }
grep '^RESET EVENTS PASS' $(2)/sim.log
endef
