# ====================================================================
# config_b0.mk : layout configuration of the B0 power revision
# ====================================================================

# B0 keeps A0's outline, pins, macro places, grid and modes, so it
# starts from A0's configuration and changes only what follows.
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------
# The IO placer would move the pins after the cells, so they are placed
# at floorplan at A0's places, which the B0 make fragment writes.
export IO_CONSTRAINTS       = $(WORK_HOME)/a0_pins.tcl

# ------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------
# Each cluster's two flops sit behind a spare clock gate of their own
# domain, shut by scan_en in operation and opened by scan_mode in test.
# The gate counts in the 4 % spare share.
export SCHED_SPARE_GATES    = 1

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------
# The gated trees are held once built, since the tap trees that are
# built through the gates would otherwise resize them to the largest
# cells. Inverters up to the 8x size drive a leaf of eight flops within
# the tree builder's slew aim, at about a third of a buffer's internal
# power.
export SCHED_KEEP_GATED_TREES      = 1
export CTS_BUF_LIST                = sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8

# Spare gates, with two flops each, hang in the register trees like
# flops. A gate tap may drive up to 64 gates, through the tree
# builder's cells below it.
export SCHED_LEAF_GATE_LOADS       = 2
export SCHED_GATE_TAP_LIMIT        = 64

# The trees below the gates and the register taps are built by the
# script, not the tree builder: two levels of inverters on clusters of
# up to eight pins, leaves within 150 um and upper cells on even counts
# of leaves, with buffers above them on clusters within 400 um where a
# driver would have more than eight loads. Spare gates have taps of
# their own, with buffers on clusters within 150 um. Each cell takes the
# smallest size that keeps its edges within 0.12 ns at the slow corner,
# and cells under one driver are then evened out in three rounds to
# within 0.01 ns. Registers go to a tap site of their own slice row.
export SCHED_OWN_TREES             = 1
export SCHED_LEAF_SPAN             = 150
export SCHED_SPARE_SPAN            = 150
export SCHED_TOP_SPAN              = 400
export SCHED_LEAF_SLEW             = 0.12
export SCHED_UPPER_SLEW            = 0.12
export SCHED_EVEN_ROUNDS           = 3
export SCHED_EVEN_TOLERANCE        = 0.01
export SCHED_SITES_BY_ROW          = 1

# Gated branches that arrive after every register tap are moved up their
# gate tap's tree before the chains. On B0's placement the gates whose
# registers spread widest set the chains of every other branch.
export SCHED_ADVANCE_GATES         = 1

# Each branch's chain ends one stage after the latest branch, as in A0,
# so that every chain has a stage to trim. The bulk of each chain is a
# delay cell of about 0.33 ns at the slow corner, which replaces three
# chain buffers in the area of 1.6. The tap and gate buffers keep the
# sizes that their edges need: on the script's trees, sizing them to the
# balance moved branches by 0.07 to 0.2 ns a step, and a gate buffer
# sized down to the 1x or 2x size spread its tree. Without that sizing
# and with the margin of one stage, the flops' skew fell from 0.182 to
# 0.142 ns on B0's placement (run 24).
export SCHED_COARSE_DELAY          = sg13g2_dlygate4sd2_1 0.33

# After the chains, the tree cells, spare gates and registers that lie
# outside the window of the registers take other sizes or other nets
# within 400 um, or a buffer in front, in up to eight rounds. The window
# of 0.085 ns at the stage's derate of 1.05 leaves 0.02 ns of the skew
# target for legalization and repair.
export SCHED_TRIM_WINDOW           = 0.085
export SCHED_TRIM_SLEW             = 0.15
export SCHED_TRIM_ROUNDS           = 8
export SCHED_TRIM_REACH            = 400
