.. ====================================================================
.. 12_a1_signoff.rst : A1 on the final A0 layout, and both signed off
.. ====================================================================

======================================================
Run 12: A1 on the final A0 layout, and both signed off
======================================================

The A1 respin was built by ``make a1`` on the routed database of run 10, with
the edit scripts of run 11 unchanged, and judged by ``signoff run
signoff/sched_a1.toml`` inside ``make signoff``. The first whole sign-off of
A1, in the same clean checkout as run 10 (commit 48f2b49), failed one
check::

   FAIL  electrical   13 of 19 items passed, 318 s
         fail fanout/func/slow_1p08V_125C: 1 pins over; worst
         u_planner.step_el[3]$_DFF_PN0_/Q 11 (at most 8)
   SIGNOFF FAIL sched_a1 (not signed off): 28 passed; failed: electrical

In A0 the sign bit of the elevation step already drives eight loads, the
cells' fanout limit, and the clamp added three: the nonzero detect, the
reversal XOR and the direction flop's mux. The clamp script now copies the
sign through two spare inverters of the cluster beside the XOR, and moves
the new loads and the flop's scan load to the copy (4 loads), so that both
nets drive at most eight. The ECO stage also stops now on any touched net
over eight loads. The clamp takes 14 spare cells, and both changes 30.

``make signoff SIGNOFF_FLAGS=--record`` was then run in a fresh clone of
commit d272bee, beside the locked limits. It rebuilt A0 (the same layout as
run 10), built A1, ran the project's own checks and both whole sign-offs::

   SIGNOFF PASS sched: 29 passed; not applicable: frozen, rebuilt, levels,
   faults, record
   PASS  frozen       7 of 7 items passed, 331 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: bench_cycles_per_point=8 synth_cells=34467 ... power_mw=27.385
   period_ns=7.142 setup_slack_ns=0.15648 hold_slack_ns=0.074426
   SIGNOFF PASS sched_a1: 30 passed; not applicable: rebuilt, levels,
   faults, record

``runs/signoff.csv`` holds the figures of both configurations from this run.
The project's checks in the same run passed: the ECO stage of each variant
(0 router and antenna violations), the equivalence checker on the clamp, the underrun flag
and both against their patched RTL (proved equal, exit 0), and its miswired
case (not equal, exit 1), the scan shift through all twelve chains of
A1, the four-state reset check on the A1 netlist, the layer XOR of A0 and
A1 (``XOR PASS: 10 layers, no difference``), the views of both revisions
with their three checks, and every fault case.

The spare cells that the changes use are given in the table below
(``build/a1/final/spares.txt``).

.. table:: Spare cells of A1

   ==========  ==============================================  ===========  ===========
   Cluster     Cells                                           Change       Centre (um)
   ==========  ==============================================  ===========  ===========
   spare_001   2 NOR2, 2 NAND2                                 Clamp        1,481, 1,130
   spare_098   XOR2, AND2, 2 MUX2, 2 inverters                 Clamp        1,400, 1,097
   spare_097   2 MUX2, AND2, scan flop                         Clamp        1,303, 1,068
   spare_001   2 scan flops, MUX2, A21OI, 2 inverters, AND2,   Underrun     1,495, 1,132
               OR2
   spare_086   2 NAND2, 2 NOR2, OR2, A21OI, inverter           Underrun     1,597, 1,126
   spare_092   NAND2                                           Underrun     1,515, 1,264
   ==========  ==============================================  ===========  ===========

The comparison of the two revisions is given in the table below.

.. table:: A0 and A1

   ================================  ============  ============
   Figure                            A0            A1
   ================================  ============  ============
   Setup, slow corner                +0.156 ns     +0.156 ns
   Hold, fast corner                 +0.074 ns     +0.074 ns
   Shift mode, setup / hold          +1.071 /      +1.071 /
                                     +0.082 ns     +0.082 ns
   Static IR drop                    19.508 mV     19.511 mV
   Power, workload                   27.381 mW     27.385 mW
   Wire length                       2,683,530 um  2,687,940 um
   Cells added, removed, moved,      .             0, 0, 0, 0
   resized
   Nets rerouted                     .             72
   Spare cells used                  .             30
   ================================  ============  ============

The worst setup and hold paths of A1 are those of A0. The hold margin that
A0 left, +0.074 ns at the write data of slice 0's bank A, is unchanged by the
metal change, since the reroute stayed in the east region.
