# ====================================================================
# config_c0.mk : layout configuration of the C0 speed grade
# ====================================================================

# C0 keeps B0's power design, A0's outline, pins, macro places, grid and
# modes, and runs clk_core at 6.25 ns, so it starts from B0's
# configuration with the C0 constraints and changes only what follows.
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config_b0_6250.mk

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------
# The plan sizes the west strip from the ingest's synthesized area,
# which C0's netlist moved by two sites. The strip keeps A0's width, so
# that the macros and the grid stay at A0's places.
export SCHED_WEST_STRIP      = 52.32

# C0's utilization in A0's outline is its own figure: its cells at
# 6.25 ns take 57.1 % with spares, above A0's 56 %. The floorplan check
# refuses a core fuller than 60 %, which leaves two points below the
# placer's density of 62 % for the tree and the repairs.
export SCHED_UTILIZATION_LIMIT = 60

# ------------------------------------------------------------------
# Capture flops
# ------------------------------------------------------------------
# Every flop on a macro's A_DOUT pin goes to the pin after global
# placement, ahead of the spares and the scan chains (DR-14).
export SCHED_CAPTURE_AT_PINS = 1
# The floorplan check holds each capture flop's D pin within this
# Manhattan distance of its macro pin. A bank's 64 flops stand in up to
# three rows beside its pin row, outside the two-row pin halo, and are
# pushed sideways by legalization: on C0's placement the farthest lay
# 62 um away (runs/29_c0_layout.rst). 80 um of wire adds about 12 fF at
# a macro output, under 0.05 ns of its read.
export SCHED_CAPTURE_REACH   = 80

# ------------------------------------------------------------------
# Macros' clock advance
# ------------------------------------------------------------------
# The age and path queue macros get a clock driver each, and every
# driver group its own lead over the flops. With every capture flop at
# its pins, C0's reads kept 0.67 to 0.76 ns and its macro inputs 0.56 to
# 0.95 ns at B0's lead of 0.5 ns (runs/29_c0_layout.rst), so the banks
# and the age macro keep it. The path queue macro sits on the path_ready
# port path and takes 0.35 ns, to stay within 0.45 ns of the flops' mean
# (DR-13).
export SCHED_SRAM_OWN_DRIVERS = 1
export SCHED_SRAM_LEADS       = 0 0.5 1 0.5 2 0.5 3 0.5 age 0.5 queue 0.35

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------
# A gate whose registers spread over more than 600 um is split at the
# median, with a copy of the gate for each part. On C0's placement three
# slices' copy registers lay in two groups 700 um apart, and their gates
# arrived at 2.27 to 2.30 ns, 0.2 to 0.3 ns after the other branches even
# when moved up their gate tap's tree, which set the chains' target 0.17
# ns later and took the flops' insertion past 2.2 ns. A span of 400 um
# split 33 gates and took the tree cells to 23,028 um2; a cut at gaps of
# 200 um left the new parts late or the trim short of its window
# (runs/29_c0_layout.rst).
export SCHED_GATE_SPLIT_SPAN       = 600

# The APB tap stands at the clk_apb pin. At the centroid of its
# registers, the APB spare flops behind their spare gate reached 0.504
# ns, over the 0.5 ns of the APB clock's insertion, with 0.1 ns edges on
# the port's wire; a 16x tap there took them to 0.516 ns
# (runs/29_c0_layout.rst).
export SCHED_APB_TAP_AT_PIN        = 1

# The chains take 1x buffers as their stage cell, and the tree's
# buffers and inverters left driving nothing are removed, which takes
# the clock tree cells under 21,000 um2 (runs/31_c0_tree_area.rst).
export SCHED_DELAY_CELL            = sg13g2_buf_1
export SCHED_REMOVE_UNLOADED       = 1
