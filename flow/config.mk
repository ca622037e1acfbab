# ====================================================================
# config.mk : layout configuration of sched on ihp-sg13g2
# ====================================================================

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# ------------------------------------------------------------------
# Design and platform
# ------------------------------------------------------------------
export DESIGN_NAME         = sched
export DESIGN_NICKNAME     = sched
export PLATFORM            = ihp-sg13g2
export WORK_HOME          ?= $(ROOT_DIR)/build/sched

export SYNTH_NETLIST_FILES ?= $(ROOT_DIR)/build/sched/synth/sched.v
export SDC_FILE            ?= $(ROOT_DIR)/constraints/sched_func.sdc

# ------------------------------------------------------------------
# Libraries, corners and macros
# ------------------------------------------------------------------
PDK_ROOT  ?= /opt/pdk
SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_BANK  = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_SMALL = RM_IHPSG13_1P_256x32_c2_bm_bist
STDCELL    = $(FLOW_HOME)/platforms/$(PLATFORM)/lib/sg13g2_stdcell

export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(STDCELL)_slow_1p08V_125C.lib \
                           $(SRAM_DIR)/lib/$(SRAM_BANK)_slow_1p08V_125C.lib \
                           $(SRAM_DIR)/lib/$(SRAM_SMALL)_slow_1p08V_125C.lib
export FAST_LIB_FILES    = $(STDCELL)_fast_1p32V_m40C.lib \
                           $(SRAM_DIR)/lib/$(SRAM_BANK)_fast_1p32V_m55C.lib \
                           $(SRAM_DIR)/lib/$(SRAM_SMALL)_fast_1p32V_m55C.lib
export LIB_FILES         = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS   = $(SRAM_DIR)/lib/$(SRAM_BANK)_slow_1p08V_125C.lib \
                           $(SRAM_DIR)/lib/$(SRAM_SMALL)_slow_1p08V_125C.lib
export ADDITIONAL_LEFS   = $(SRAM_DIR)/lef/$(SRAM_BANK).lef \
                           $(SRAM_DIR)/lef/$(SRAM_SMALL).lef
export ADDITIONAL_GDS    = $(SRAM_DIR)/gds/$(SRAM_BANK).gds \
                           $(SRAM_DIR)/gds/$(SRAM_SMALL).gds

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------
# Outline printed by floorplan.tcl for the scan-inserted netlist with
# spares at 56 %, fixed at RTL freeze. Clear both to size afresh.
export DIE_AREA             = 0.00 0.00 1697.76 1315.44
export CORE_AREA            = 10.08 11.34 1687.68 1304.10

export SCHED_UTILIZATION    = 0.56
export SCHED_SPARE_SHARE    = 0.04
export SCHED_ASPECT         = 1.3
export SCHED_CORE_MARGIN    = 10.08 11.34
export SCHED_MIN_CHANNEL    = 40
export SCHED_MAX_CHANNEL    = 60
export SCHED_SEAM_GAP       = 1.0
export SCHED_SIDE_HALO      = 10.0
export SCHED_PIN_HALO_ROWS  = 2

export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
# Keep-outs come from macros.tcl, so the macro placer adds none.
export MACRO_PLACE_HALO     = 0 0
export MAKE_TRACKS          = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL        = $(FLOW_DIR)/fastroute.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/pdn_check.tcl

export MIN_ROUTING_LAYER    = Metal1
export MAX_ROUTING_LAYER    = Metal5

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------
export IO_PLACER_H            = Metal3
export IO_PLACER_V            = Metal2 Metal4
export PRE_IO_PLACEMENT_TCL   = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/global_place_post.tcl

# Timing-driven placement stays off. With it on, the flow strips every
# buffer ahead of placement, scan_out buffers from the RTL included.
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------
export HOLD_SLACK_MARGIN      = 0.1
export TNS_END_PERCENT        = 100

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------
# The core clock's trunk, taps, gate buffers and balance come from
# clock_tree.tcl, which then runs the tree builder on the tap and gate
# nets. The cells' fanout limit of 8 binds the leaves too, so clusters
# hold 8 sinks at most. The tap nets are short, so a buffer distance of
# 500 um adds no stage that the balance would then have to match.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 500
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_tree.tcl

# Port budgets count from the built tree, so timing is repaired in
# POST_CTS_TCL after the constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export SCHED_FUNC_SDC         = $(ROOT_DIR)/constraints/sched_func.sdc

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export POST_GLOBAL_ROUTE_TCL        = $(FLOW_DIR)/global_route_post.tcl

# ------------------------------------------------------------------
# Fill and final
# ------------------------------------------------------------------
# Plain fill cells only. The decap cells break rule M1.b of the kit.
# They go in ahead of detailed routing, which then keeps clear of their
# Metal1. The fill step after routing finds no room left.
export FILL_CELLS             = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export PRE_DETAIL_ROUTE_TCL   = $(FLOW_DIR)/detail_route_pre.tcl

# The final report's drop analysis feeds each supply net at the points
# of the sign-off's configuration, in place of the stock analysis that
# final_pre.tcl turns off. Neither hook changes the layout.
export PRE_FINAL_REPORT_TCL   = $(FLOW_DIR)/final_pre.tcl
export POST_FINAL_REPORT_TCL  = $(FLOW_DIR)/final_post.tcl
export SCHED_POWER_SOURCES    = $(ROOT_DIR)/signoff/sched_power.toml
