.. ====================================================================
.. 31_c0_tree_area.rst : C0's clock tree cells within 21,000 um2
.. ====================================================================

================================================
Run 31: C0's clock tree cells within 21,000 um2
================================================

Run 29 left C0 0.6% over one of its targets: the clock tree cells, gates
apart, took 21,127 um2 against at most 21,000 um2 (power breakdown of run
29). This run found where the area went, changed the clock tree script for
C0 alone, and took C0 from its placement to GDS and its sign-off again. The
RTL, the synthesized netlist, the floorplan and the placement are those of
run 29; A0, A1 and B0 leave both new settings unset.

1. Where the area went
======================

The tree of run 29's clock tree database (``4_cts.odb``) was read level by
level, as the power breakdown sorts it, and beside B0's. Two findings
answer for the excess:

- The balance chains took 246 cells and 2,916 um2 on 125 chains, 99 of
  them ending at a clock gate and 26 at a register tap. The chains' stage
  cell is ``sg13g2_buf_2`` (9.07 um2), and the trim sizes a stage to
  ``sg13g2_buf_4`` where a branch must come later. With every stage
  swapped to ``sg13g2_buf_1`` (7.26 um2) on that database, each branch's
  arrival moved by 6 ps on average and by 47 ps at most, both within the
  trim's window of 0.085 ns.
- Two clock cells drove nothing: ``clock_delay11722`` (``sg13g2_buf_1``), a
  chain stage whose loads the trim had moved, and a leaf inverter of the
  tree builder (``sg13g2_inv_4``). The trim removes the leaves that the
  script built once their loads move, but not chain stages or the tree
  builder's cells.

2. The change
=============

``flow/clock_tree.tcl`` takes two settings, both set by
``flow/config_c0.mk`` alone:

- ``SCHED_DELAY_CELL`` names the chains' stage cell; C0 gives
  ``sg13g2_buf_1``.
- ``SCHED_REMOVE_UNLOADED`` removes the clock buffers and inverters below
  the core root that drive no pin, and then their drivers up the tree that
  this leaves without loads. Clock gates are never removed.

3. Trials
=========

Both trials reran the clock tree stage on a copy of run 29's build, and
were judged by the clock report (``make c0-clock-report``) and the tree
area of the clock tree database.

.. table:: Trials on C0's tree

   ====  ==========================================  ==============================================
   No.   Change                                      Result
   ====  ==========================================  ==============================================
   1     1x chain stages; unloaded cells removed     Tree cells 20,857 um2, flops' skew 0.110 ns,
         once, after the trim                        over the 0.1 ns target
   2     1x chain stages; unloaded cells removed     Tree cells 20,840 um2, flops 1.900 to 1.991
         ahead of each trim round and after the      ns, skew 0.091 ns
         trim
   ====  ==========================================  ==============================================

Trial 1's cause: the trim had sized a chain stage up to ``sg13g2_buf_8``
and then moved its loads away. It measured its rounds with the unloaded
8x buffer still on its driver's net, so removing it after the last round
changed that driver's load and shifted the branch behind it, the frame
sequencer's ``clear_addr`` registers, out of the trim's window. Trial 2
removes such cells before each round's measure, so the trim sees the tree
as it will stay; its last sweep after the trim found none. The trim ended at a spread of 0.092 ns in its
own measure after six rounds. The committed configuration is trial 2's.

4. The layout
=============

``make c0-gds`` rebuilt C0 in ``build/c0/sched`` from the committed files,
to the DEF of trial 2, byte for byte. Global route ended with every
over-full edge having free tracks, as in run 29, and the layout tool gave
+0.296 ns of setup and +0.095 ns of hold after it. The clock report::

   clock     sinks      count   min_ns  mean_ns   max_ns  skew_ns
   clk_core  registers   5410    1.459    1.942    1.991    0.532
   clk_core  flops       5400    1.900    1.943    1.991    0.091
   clk_core  sram          10    1.459    1.480    1.607    0.148
   clk_core  gates        196    1.333    1.601    1.795    0.462
   clk_apb   registers     86    0.362    0.371    0.378    0.016
   clk_apb   flops         86    0.362    0.371    0.378    0.016
   clk_apb   sram           0
   clk_apb   gates          2    0.167    0.169    0.171    0.004

   clock     macro                                         arrival  advance
   clk_core  g_slice[0].u_slice.u_bank_a.u_macro             1.464    0.478
   clk_core  g_slice[0].u_slice.u_bank_b.u_macro             1.464    0.478
   clk_core  g_slice[1].u_slice.u_bank_a.u_macro             1.459    0.484
   clk_core  g_slice[1].u_slice.u_bank_b.u_macro             1.459    0.484
   clk_core  g_slice[2].u_slice.u_bank_a.u_macro             1.481    0.461
   clk_core  g_slice[2].u_slice.u_bank_b.u_macro             1.481    0.461
   clk_core  g_slice[3].u_slice.u_bank_a.u_macro             1.462    0.481
   clk_core  g_slice[3].u_slice.u_bank_b.u_macro             1.462    0.480
   clk_core  u_age.u_macro.u_macro                           1.465    0.477
   clk_core  u_pathq.u_memory.u_macro                        1.607    0.336

The core flops meet 2.2 ns and 0.1 ns, the APB flops 0.5 ns and 0.05 ns,
and the queue macro's advance of 0.336 ns is within 0.45 ns. The chains
now hold 242 cells on 2,718 um2: 111 ``sg13g2_buf_1``, 11 ``sg13g2_buf_2``
and 109 ``sg13g2_buf_4`` stages, with the trim's larger sizes and the
delay cells besides. The power breakdown counts 1,612 clock tree cells,
gates apart, on 20,840 um2, within the 21,000 um2 target.

5. Sign-off
===========

``signoff run signoff/sched_c0.toml`` passed every check but the record,
whose recorded setup slack was run 29's::

   FAIL  record       15 of 16 items passed, 0 s
           fail setup_slack_ns: 0.23892, recorded as 0.072155 (within 0.125)
   figures: bench_cycles_per_point=8 synth_cells=36399 die_area_um2=2.2333e+06 core_area_um2=2.1687e+06
            cell_area_um2=7.2954e+05 wire_length_um=2.8156e+06 power_mw=22.983 period_ns=6.25
            setup_slack_ns=0.23892 hold_slack_ns=0.082712 timed_endpoints=29577
   SIGNOFF FAIL sched_c0 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The layout's own repair after global route took another course on the
changed tree, and the compare stages, C0's worst class in run 29 at
+0.071 ns, came out at +0.265 ns. The static drop was 1.91% on VDD and
1.29% on VSS, shift mode gave +1.350 ns of setup and +0.083 ns of hold,
the size check 33,943 logic cells, and the mutant draws caught 27 of 30
and 19 of 20, as in run 29 (``tb/pending``). C0 by path class on the
sign-off's parasitics (``make c0-timing-classes``)::

   Setup: 0 failing endpoints, worst +0.238 ns, total +0.000 ns.

   Age term into the scores (edge 4 to 5)                  0    +0.238   g_slice[3].u_slice.partials[33]$_DFF_P_/D (u_age.u_macro.q[28]$_DFF_P_/Q, 14)
   Macro output to its capture flop                        0    +0.708   g_slice[0].u_slice.u_bank_a.q[12]$_DFF_P_/D (g_slice[0].u_slice.u_bank_a.u_macro/A_DOUT[12], 1)
   Compare stages (edges 6 and 7)                          0    +0.265   g_slice[2].u_slice.best_high$_DFF_P_/D (g_slice[2].u_slice.partials[87]$_DFF_P_/Q, 17)
   Next state to the macros' addresses (edge 8 = 0)        0    +0.531   g_slice[1].u_slice.u_bank_b.u_macro/A_ADDR[3] (g_slice[1].u_slice.copy_key[2][1]$_DFF_P_/Q, 17)
   Path queue and path_ready                               0    +0.436   u_pathq.stored[8]$_DFF_PN0_/D (path_ready, 16)
   Ingest                                                  0    +0.457   u_ingest.room$_DFF_PN1_/D (trk_valid, 8)
   Clock gate enables                                      0    +1.640   u_regs.u_start_gate.u_cell/GATE (u_core_reset.stage[1]$_DFF_PN0_/Q, 12)
   trk_* and path_* ports                                  0    +0.601   u_frame.clear_b[3]$_DFF_PN1_/D (path_sync, 13)
   Other                                                   0    +0.398   g_slice[0].u_slice.window[65]$_DFF_P_/D (g_slice[0].u_slice.rotate_copy[1]$_DFF_P_/Q, 17)

   Hold at the fast corner: 0 failing endpoints, worst +0.083 ns at u_planner.row_el[3][0]$_DFF_P_/SCD from u_planner.origin_az[2]$_DFF_PN0_/Q.

The macros' reads kept +0.708 to +0.778 ns and their inputs +0.531 to
+0.832 ns; the queue macro's read +0.535 ns.

6. Project checks and power
===========================

Each passed, and each failing case failed::

   C0 keeps every B0 gate, with its enable and flops                (make c0-gates)
   XCHECK PASS                                                      (make c0-xcheck-netlist)
   SCAN PASS                                                        (make c0-scan-shift)
   C0 feed points equal the committed ones                          (make c0-power-sources)
   FOLD PASS: 29 gate copies folded onto 25 originals, each with the original's enable, test input and clock
   netlist proved equal (exit 0)                                   (make c0-equiv)
   the fold refused the copy on another enable                      (make c0-fold-fault)
   the floorplan check caught the capture flop off its pin          (make c0-check-floorplan-fault)
   VIEWS PASS: 12 rows within 2% or 20 ps of the sign-off           (make views-compare-c0)

The floorplan check (``make c0-check-floorplan``) passed every rule with
the figures of run 29: chains of at most 491 flops, 5,486 scan flops in
chains, 198 spare flops behind their own gates, and the 576 capture flops
within 62.4 um of their pins.

``make c0-power-breakdown`` and ``make c0-power-compare`` give 22.983 mW
against run 29's 23.150 mW. The clock network takes 7.488 mW on 26,947
um2 (run 29: 7.702 mW on 27,234 um2), and the balance chains 1.260 mW on
2,718 um2 (run 29: 1.400 mW on 2,916 um2).

The sign-off's record of C0 is made by ``make signoff
SIGNOFF_FLAGS=--record`` in a clean checkout, with A0, A1 and B0, in run 32.
