.. ====================================================================
.. 29_c0_layout.rst : C0 from RTL to GDS and its sign-off
.. ====================================================================

===========================================
Run 29: C0 from RTL to GDS and its sign-off
===========================================

The speed patch of run 28 was applied to B0's RTL (``make c0-rtl``) and
proved equal to B0's, module by module (``make c0-proof``)::

   PROOF PASS: sched_scorer: 26 register and output bits proved equal, 0 gates (0 in the reference), 0 macros cut
   PROOF PASS: sched_select ENTRIES=8: 8 register and output bits proved equal, 0 gates (0 in the reference), 0 macros cut
   PROOF PASS: sched_select ENTRIES=4: 4 register and output bits proved equal, 0 gates (0 in the reference), 0 macros cut
   C0 PROOF PASS: the scorer and the select equal B0's, and every other file is B0's

Synthesis at 6.25 ns gave 36,409 cells (5,288 registers, 1,396,773 um2
before scan, spares and the tree) against 33,557 for B0's RTL, and
estimated the clock as met with 0.07 ns to spare. C0 was then taken from
its RTL to GDS in twelve trial layouts in ``build/c0``, with 4 threads to
placement and 8 after, each judged at the clock tree stage by the clock
report and the chains' target, at global route by the layout tool's slack,
and, where it got that far, by the sign-off. The layout tool took 6 to 15
minutes a layout, most of it in the clock tree script's trim. Trial 12's
configuration is the committed one, and section 2 gives its layout as
``make c0-gds`` builds it from the committed files.

1. Trials
=========

.. table:: Trial layouts of C0

   ====  ============================================  =========================================================
   No.   Change                                        Result
   ====  ============================================  =========================================================
   1     Capture flops at their pins; a driver each    Sign-off: setup +0.264 ns, hold +0.066 ns, 23.0 mW; reads
         for the age and queue macros                  +0.68 to +0.76 ns, macro inputs +0.56 to +0.95 ns. IR check
                                                       stopped: its first feed point lay on no wire, because
                                                       the netlist had moved the macro column and a strap by
                                                       0.96 um. Flops 2.081 to 2.187 ns, skew 0.107 ns. The
                                                       leads were not applied: the drivers' names carry a
                                                       number that the script did not strip.
   2     Leads applied: banks 0.5, age 0.65, queue     Advance 0.47 to 0.48 ns on the banks, 0.613 on the age
         0.35 ns                                       and 0.313 on the queue macro; flops 2.245 to 2.331 ns,
                                                       skew 0.087 ns, over the 2.2 ns of insertion
   3     A0's west strip kept (``SCHED_WEST_STRIP``);  Feed points equal A0's. Chains' target 2.403 ns: three
         age lead 0.5 ns                               slices' copy gates and the planner's best gate at 2.27 to
                                                       2.30 ns, their registers in two groups 700 um apart
   4     Moves up a gate tap's tree timed on the new   No move was taken back; the same target, stopped in the
         net                                           tree stage
   5, 6  Gates split at a span of 400 um               48 copies. Flops 2.049 to 2.137 ns, skew 0.088 ns, queue
                                                       advance 0.333 ns. Sign-off of 6: every check but the
                                                       record passed, setup +0.126 ns, hold +0.040 ns, 24.1 mW.
                                                       Tree cells 23,028 um2. The routed netlist gave the
                                                       equivalence checker no answer until the copies were folded
   7     Split at a span of 600 um                     29 copies. Flops 1.903 to 1.988 ns, skew 0.085 ns, tree
                                                       cells 21,192 um2, global route +0.356 ns
   8     Split at gaps of 200 um between groups        17 copies; the new parts of the copy gates at 2.27 to 2.29
                                                       ns, target 2.387 ns; stopped in the tree stage
   9     Span of 600 um and gaps of 200 um             14 copies, target 2.119 ns; the trim stood at a spread of
                                                       0.157 ns after four rounds; stopped
   10    As 7                                          Its DEF equals trial 7's. Sign-off: every check but the
                                                       record passed, setup +0.199 ns, hold +0.040 ns, 23.2 mW.
                                                       APB flops 0.494 to 0.504 ns, 4 ps over the 0.5 ns target
   11    As 10, with a 16x APB tap                     APB flops 0.508 to 0.516 ns
   12    As 10, with the APB tap at the ``clk_apb``    APB flops 0.362 to 0.378 ns; core flops 1.903 to 1.989
         pin                                           ns, skew 0.085 ns, as in 10
   ====  ============================================  =========================================================

Trial 1's cause of the IR stop: the floorplan sizes the west strip from the
ingest's share of the synthesized area, and C0's larger netlist widened it
by two sites. The column of banks moved from 62.40 to 63.36 um, and the
grid generator left out the TopMetal1 strap at 33.56 um that the committed
feed points name. C0 keeps A0's strip (``flow/config_c0.mk``).

Trials 3 and 4's cause of the late branches: on C0's placement, each
slice's ``copy_key`` registers sat with those of the other slices and the
planner's ``best_key`` in the south-east, about 700 um from their
``copy_address`` registers, and the one gate of both at the centroid drove
0.21 pF. A gated branch can only move up its gate tap's tree to nets of
fewer than eight loads, and these found none early enough.

2. The layout
=============

The committed configuration (``flow/config_c0.mk``) builds trial 12's
layout, whose DEF ``make c0-gds`` rebuilt byte for byte in
``build/c0/sched``. Its clock tree stage split 25 gates into 54 parts, with
29 copies; the balance's target was 2.044 ns, and the trim ended at a
spread of 0.089 ns in its own measure after four rounds. Global route had
no overflow. The clock report (``make c0-clock-report``)::

   clock     sinks      count   min_ns  mean_ns   max_ns  skew_ns
   clk_core  registers   5410    1.466    1.945    1.989    0.522
   clk_core  flops       5400    1.903    1.946    1.989    0.085
   clk_core  sram          10    1.466    1.489    1.620    0.154
   clk_core  gates        196    1.335    1.607    1.824    0.489
   clk_apb   registers     86    0.362    0.371    0.378    0.016
   clk_apb   flops         86    0.362    0.371    0.378    0.016
   clk_apb   sram           0
   clk_apb   gates          2    0.167    0.169    0.171    0.004

   clock     macro                                         arrival  advance
   clk_core  g_slice[0].u_slice.u_bank_a.u_macro             1.470    0.476
   clk_core  g_slice[0].u_slice.u_bank_b.u_macro             1.470    0.476
   clk_core  g_slice[1].u_slice.u_bank_a.u_macro             1.468    0.478
   clk_core  g_slice[1].u_slice.u_bank_b.u_macro             1.468    0.478
   clk_core  g_slice[2].u_slice.u_bank_a.u_macro             1.483    0.463
   clk_core  g_slice[2].u_slice.u_bank_b.u_macro             1.483    0.463
   clk_core  g_slice[3].u_slice.u_bank_a.u_macro             1.479    0.467
   clk_core  g_slice[3].u_slice.u_bank_b.u_macro             1.479    0.467
   clk_core  u_age.u_macro.u_macro                           1.466    0.480
   clk_core  u_pathq.u_memory.u_macro                        1.620    0.326

The core flops meet 2.2 ns and 0.1 ns, the APB flops 0.5 ns and 0.05 ns,
and the queue macro's advance of 0.326 ns is within 0.45 ns. In trial 10,
with the APB tap at the centroid of the APB registers, the APB spare
cluster's two flops behind their spare gate reached 0.504 ns: the tap's
input wire was driven by the port's ``sg13g2_buf_2`` at 0.1 ns edges. A 16x
tap there made it 0.516 ns (trial 11); the tap at the ``clk_apb`` pin made
it 0.378 ns and left the core flops as they were (trial 12).

The floorplan check (``make c0-check-floorplan``) passed every rule: A0's
outline, 351 pin shapes, 10 macros, grid and keep-outs, 57.14% utilization
with spares, 99 spare clusters with 4.61% of the cell area and every cell
within 94.7 um of one, 198 spare flops behind their own gates, chains of at
most 491 flops, and the 576 capture flops within 62.4 um of their pins.
``make c0-check-floorplan-fault`` caught a capture flop moved 200 um away.

3. Sign-off
===========

``signoff run signoff/sched_c0.toml`` passed every check but the record,
which needs a recorded run (run 30)::

   SIGNOFF FAIL sched_c0 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   figures: bench_cycles_per_point=8 synth_cells=36399 die_area_um2=2.2333e+06 core_area_um2=2.1687e+06
            cell_area_um2=7.2833e+05 wire_length_um=2.832e+06 power_mw=23.15 period_ns=6.25
            setup_slack_ns=0.072155 hold_slack_ns=0.070978 timed_endpoints=29577

The worst setup path is a compare of slice 1 (``partials[84]`` to
``best_key[11]``); trial 10, with the APB tap elsewhere, had +0.199 ns on
the age term. Shift mode gave +1.454 ns of setup and +0.080 ns of hold, the
static drop 2.17% on VDD and 1.21% on VSS, and the size check 33,943 logic
cells. The mutant draws caught 27 of 30 and 19 of 20 (``tb/pending``). C0 by
path class on the sign-off's parasitics (``make c0-timing-classes``)::

   C0 routed layout at 6.25 ns
   ===========================

   Setup: 0 failing endpoints, worst +0.071 ns, total +0.000 ns.

   ================================================  =======  ========  ========  ============================================================
   Path class                                        Failing  Worst ns  Total ns  Worst endpoint (startpoint, levels)
   ================================================  =======  ========  ========  ============================================================
   Age term into the scores (edge 4 to 5)                  0    +0.076         -  g_slice[3].u_slice.partials[99]$_DFF_P_/D (u_age.u_macro.q[27]$_DFF_P_/Q, 24)
   Macro output to its capture flop                        0    +0.712         -  u_age.u_macro.q[11]$_DFF_P_/D (u_age.u_macro.u_macro/A_DOUT[11], 1)
   Compare stages (edges 6 and 7)                          0    +0.071         -  g_slice[1].u_slice.best_key[11]$_DFF_P_/D (g_slice[1].u_slice.partials[84]$_DFF_P_/Q, 22)
   Next state to the macros' addresses (edge 8 = 0)        0    +0.436         -  u_planner.pos_az[6]$_DFF_PN0_/D (u_planner.best_key[1][1]$_DFF_P_/Q, 35)
   Path queue and path_ready                               0    +0.216         -  u_pathq.u_stored_gate.u_cell/GATE (path_ready, 13)
   Ingest                                                  0    +0.527         -  u_ingest.room$_DFF_PN1_/D (trk_valid, 8)
   Clock gate enables                                      0    +1.649         -  u_frame.u_count_gate.u_cell_split1/GATE (u_frame.state[1]$_DFF_PN0_/Q, 7)
   trk_* and path_* ports                                  0    +0.513         -  u_frame.clear_b[1]$_DFF_PN1_/D (path_sync, 12)
   Other                                                   0    +0.604         -  g_slice[1].u_slice.window[65]$_DFF_P_/D (u_frame.plan_b[1]$_DFF_PN0_/Q, 10)
   ================================================  =======  ========  ========  ============================================================

   Macros: worst read and worst input slack, ns (endpoints within 2.0 ns listed).

   ===================================  ========  ==========
   Macro                                Read      Input
   ===================================  ========  ==========
   g_slice[0].u_slice.u_bank_a.u_macro  +0.716    +0.781
   g_slice[0].u_slice.u_bank_b.u_macro  +0.718    +0.818
   g_slice[1].u_slice.u_bank_a.u_macro  +0.767    +0.784
   g_slice[1].u_slice.u_bank_b.u_macro  +0.794    +0.762
   g_slice[2].u_slice.u_bank_a.u_macro  +0.737    +0.794
   g_slice[2].u_slice.u_bank_b.u_macro  +0.732    +0.625
   g_slice[3].u_slice.u_bank_a.u_macro  +0.734    +0.852
   g_slice[3].u_slice.u_bank_b.u_macro  +0.727    +0.780
   u_age.u_macro.u_macro                +0.712    +0.705
   u_pathq.u_memory.u_macro             +0.511    +0.670
   ===================================  ========  ==========

   Hold at the fast corner: 0 failing endpoints, worst +0.071 ns at u_pathq.u_memory.u_macro/A_DIN[24] from u_planner.point_power[0]$_DFF_P_/Q.

4. Project checks
=================

Each passed, and each failing case failed::

   C0 PROOF PASS: the scorer and the select equal B0's, and every other file is B0's
   C0 keeps every B0 gate, with its enable and flops                (make c0-gates)
   XCHECK PASS                                                      (make c0-xcheck, c0-xcheck-netlist)
   SCAN PASS                                                        (make c0-scan-shift)
   C0 feed points equal the committed ones                          (make c0-power-sources)
   FOLD PASS: 29 gate copies folded onto 25 originals, each with the original's enable, test input and clock
   netlist proved equal (exit 0)                                   (make c0-equiv)
   the fold refused the copy on another enable                      (make c0-fold-fault)
   the proof failed on the wrong carry, as it must                  (make c0-proof-fault)
   the floorplan check caught the capture flop off its pin          (make c0-check-floorplan-fault)
   VIEWS PASS: 12 rows within 2% or 20 ps of the sign-off           (make views-compare-c0)

Before the fold, the equivalence checker gave no answer on trial 6's routed
netlist (exit 2): it could not pair the gate copies with the RTL's gates,
and left the registers behind them unproved, the ingest's projection
registers among them, whose gate had been split. Its options for copied or
enabling gates gave the same answer (``tools/logs/c0_equiv_copies.log``).
The netlist synthesized from the RTL, which holds no copy, was proved equal
by hand with the same job.

5. Power
========

``make c0-power-breakdown`` and ``make c0-power-compare`` set C0 beside B0
(``doc/integration.rst``, section 4): 23.150 mW against 19.676 mW, where B0
at the same energy per cycle would draw 22.48 mW at 6.25 ns. The clock
network takes 7.702 mW on 27,234 um2, and the clock tree cells, gates apart,
21,127 um2, 0.6% over the 21,000 um2 of the target (``tb/pending``).
