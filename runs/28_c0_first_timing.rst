.. ====================================================================
.. 28_c0_first_timing.rst : first timing of B0 at 6.25 ns, by path class
.. ====================================================================

======================================================
Run 28: First timing of B0 at 6.25 ns, by path class
======================================================

Before any RTL change for the C0 speed grade, B0 was timed at 6.25 ns
twice, with C0's functional constraints (``constraints/sched_func_c0.sdc``:
A0's with ``clk_core`` at 6.25 ns, 0.188 ns setup uncertainty, and the
bounds of one core period at 6.25 ns):

1. ``make c0-first-timing-routed``: B0's routed layout of release 1.3 as
   it stands, on the parasitics that B0's sign-off extracted (run 27's
   layout; its final DEF has the MD5 17b79ff6af8e75d8cd963927065c5d65).
2. ``make c0-first-timing-repaired``: B0's RTL synthesized, placed,
   repaired, given B0's clock trees and routed at 6.25 ns with B0's flow
   (``flow/config_b0_6250.mk``), in ``build/c0/b0_625``, then the
   sign-off's timing group on it (``--only timing``) and the same listing
   on that run's parasitics.

Both listings come from ``scripts/c0/timing_ends.tcl``, which writes every
endpoint of the slow corner up to a slack of 2.0 ns and of the fast
corner up to 0.1 ns, and ``scripts/c0/path_classes.py``, which sorts the
failing endpoints by the path classes of the C0 plan (specification,
section 16), with each class's worst slack among the listed endpoints,
and gives each macro's worst read and worst input. Its worst setup slack
equals the sign-off's own (-0.0848 against -0.084572 ns for the second).
A failing endpoint of no class would be counted as "Other"; none was.

1. B0's routed layout at 6.25 ns
================================

::

   B0 routed layout at 6.25 ns
   ===========================

   Setup: 85 failing endpoints, worst -0.359 ns, total -8.976 ns.

   ================================================  =======  ========  ========  ============================================================
   Path class                                        Failing  Worst ns  Total ns  Worst endpoint (startpoint, levels)
   ================================================  =======  ========  ========  ============================================================
   Age term into the scores (edge 4 to 5)                 47    -0.330    -5.193  g_slice[3].u_slice.partials[73]$_DFF_P_/D (u_age.forward_row[3]$_DFF_P_/Q, 25)
   Macro output to its capture flop                        4    -0.359    -0.831  u_age.u_macro.q[18]$_DFF_P_/D (u_age.u_macro.u_macro/A_DOUT[18], 2)
   Compare stages (edges 6 and 7)                         22    -0.223    -2.029  g_slice[3].u_slice.best_key[12]$_DFF_P_/D (g_slice[3].u_slice.partials[92]$_DFF_P_/Q, 23)
   Next state to the macros' addresses (edge 8 = 0)       11    -0.221    -0.711  g_slice[0].u_slice.u_bank_b.u_macro/A_ADDR[1] (g_slice[0].u_slice.copy_key[1][1]$_DFF_P_/Q, 22)
   Path queue and path_ready                               1    -0.212    -0.212  u_pathq.stored[8]$_DFF_PN0_/D (path_ready, 19)
   Ingest                                                  0    +0.021         -  u_ingest.room$_DFF_PN1_/D (trk_valid, 9)
   Clock gate enables                                      0    +1.050         -  u_frame.u_count_gate.u_cell/GATE (u_core_reset.stage[1]$_DFF_PN0_/Q, 10)
   trk_* and path_* ports                                  0    +0.081         -  u_frame.clear_a[1]$_DFF_PN1_/D (path_sync, 10)
   Other                                                   0    +0.043         -  g_slice[2].u_slice.window[62]$_DFF_P_/D (u_frame.plan_b[2]$_DFF_PN0_/Q, 14)
   ================================================  =======  ========  ========  ============================================================

   Macros: worst read and worst input slack, ns (endpoints within 2.0 ns listed).

   ===================================  ========  ==========
   Macro                                Read      Input
   ===================================  ========  ==========
   g_slice[0].u_slice.u_bank_a.u_macro  +0.379    -0.168
   g_slice[0].u_slice.u_bank_b.u_macro  +0.301    -0.221
   g_slice[1].u_slice.u_bank_a.u_macro  +0.139    +0.440
   g_slice[1].u_slice.u_bank_b.u_macro  +0.159    +0.286
   g_slice[2].u_slice.u_bank_a.u_macro  +0.312    +0.368
   g_slice[2].u_slice.u_bank_b.u_macro  +0.349    +0.074
   g_slice[3].u_slice.u_bank_a.u_macro  +0.133    +0.176
   g_slice[3].u_slice.u_bank_b.u_macro  +0.224    +0.216
   u_age.u_macro.u_macro                -0.359    +0.154
   u_pathq.u_memory.u_macro             +0.668    +0.817
   ===================================  ========  ==========

   Hold at the fast corner: 0 failing endpoints, worst +0.067 ns at g_slice[1].u_slice.partials[54]$_DFF_P_/SCD from scan_in[5].


The age term (47 registers) and the compare stages (22) hold most of the
total. The age macro's read fails at its capture flop ``q[18]``, which the
placer pulled toward the slices that it feeds (DR-14), and the banks'
address pins of slice 0 fail at -0.22 ns behind the bank clock's lead.
``u_ingest.room`` keeps +0.021 ns on the sign-off's parasitics, where the
plan's figures had it failing.
``path_ready`` into ``u_pathq.stored`` fails at -0.21 ns (DR-13). Hold
still passes at the fast corner.

2. B0's RTL laid out at 6.25 ns
===============================

Synthesis at 6.25 ns gave 33,557 cells (5,288 registers, 1,377,405 um2
before scan, spares and the tree), and estimated the clock as met with
0.02 ns to spare. Repair at placement, with ideal clocks, ended at +0.074
ns, and at global route at +0.124 ns (the layout tool's figures). The
sign-off's timing group then gave::

   PASS  parasitics   3 of 3 items passed, 80 s
   PASS  electrical   19 of 19 items passed, 80 s
   PASS  corners      12 of 12 items passed, 80 s
   FAIL  slack        38 of 39 items passed, 81 s
           fail setup/func/slow_1p08V_125C: -0.084572 ns (at least 0), g_slice[2].u_slice.partials[28]$_DFF_P_/Q to g_slice[2].u_slice.best_key[1]$_DFF_P_/D; 7 of 17642 endpoints miss, by 0.2533 ns in all
   PASS  clocks       16 of 16 items passed, 160 s
   PASS  exceptions   3 of 3 items passed, 160 s
   PASS  sdc          21 of 21 items passed, 160 s
   PASS  constrained  19 of 19 items passed, 163 s
   figures: period_ns=6.25 setup_slack_ns=-0.084572 hold_slack_ns=0.060699 timed_endpoints=29519 exceptions=25 excepted_endpoints=12814 max_delays_ns=13.392

::

   B0 RTL laid out at 6.25 ns with repair
   ======================================

   Setup: 7 failing endpoints, worst -0.085 ns, total -0.255 ns.

   ================================================  =======  ========  ========  ============================================================
   Path class                                        Failing  Worst ns  Total ns  Worst endpoint (startpoint, levels)
   ================================================  =======  ========  ========  ============================================================
   Age term into the scores (edge 4 to 5)                  2    -0.061    -0.096  g_slice[1].u_slice.partials[8]$_DFF_P_/D (u_age.u_macro.q[2]$_DFF_P_/Q, 23)
   Macro output to its capture flop                        0    +0.059         -  u_age.u_macro.q[21]$_DFF_P_/D (u_age.u_macro.u_macro/A_DOUT[21], 2)
   Compare stages (edges 6 and 7)                          5    -0.085    -0.159  g_slice[2].u_slice.best_key[1]$_DFF_P_/D (g_slice[2].u_slice.partials[28]$_DFF_P_/Q, 23)
   Next state to the macros' addresses (edge 8 = 0)        0    +0.152         -  g_slice[3].u_slice.u_bank_b.u_macro/A_ADDR[7] (g_slice[3].u_slice.copy_key[0][2]$_DFF_P_/Q, 25)
   Path queue and path_ready                               0    +0.309         -  u_pathq.stored[8]$_DFF_PN0_/D (path_ready, 17)
   Ingest                                                  0    +0.564         -  u_ingest.room$_DFF_PN1_/D (trk_valid, 8)
   Clock gate enables                                      0    +1.954         -  u_frame.u_count_gate.u_cell/GATE (u_core_reset.stage[1]$_DFF_PN0_/Q, 7)
   trk_* and path_* ports                                  0    +0.448         -  u_frame.clear_a[0]$_DFF_PN1_/D (path_sync, 10)
   Other                                                   0    +0.181         -  g_slice[2].u_slice.window[46]$_DFF_P_/D (u_frame.plan_b[2]$_DFF_PN0_/Q, 10)
   ================================================  =======  ========  ========  ============================================================

   Macros: worst read and worst input slack, ns (endpoints within 2.0 ns listed).

   ===================================  ========  ==========
   Macro                                Read      Input
   ===================================  ========  ==========
   g_slice[0].u_slice.u_bank_a.u_macro  +0.367    +0.600
   g_slice[0].u_slice.u_bank_b.u_macro  +0.376    +0.651
   g_slice[1].u_slice.u_bank_a.u_macro  +0.312    +0.819
   g_slice[1].u_slice.u_bank_b.u_macro  +0.355    +0.689
   g_slice[2].u_slice.u_bank_a.u_macro  +0.413    +0.588
   g_slice[2].u_slice.u_bank_b.u_macro  +0.410    +0.552
   g_slice[3].u_slice.u_bank_a.u_macro  +0.139    +0.282
   g_slice[3].u_slice.u_bank_b.u_macro  +0.207    +0.152
   u_age.u_macro.u_macro                +0.059    +0.651
   u_pathq.u_memory.u_macro             +0.601    +0.682
   ===================================  ========  ==========

   Hold at the fast corner: 0 failing endpoints, worst +0.061 ns at u_frame.clear_addr[3]$_DFF_PN0_/SCD from spare_058_sdfrbpq_1_1/Q.


Repair closes the macro reads, the next-address stage, the path queue
with ``path_ready``, ingest, the gate enables and the ports. Two classes
stay over: the age term into the scores (2 endpoints, -0.061 ns) and the
compare stages (5, -0.085 ns), both in the slices. Their worst paths:

- Age term: from the age capture flop ``q[2]`` through the weight table's
  select (two levels, 0.8 ns), the tile select with its wire to slice 1
  (1.2 ns), and then eleven levels of the scorer's ripple adder over the
  low byte (2.0 ns).
- Compare: from ``partials[28]`` through the four-bit carry of the score's
  top bits and then eleven ``a221oi`` cells, the ripple of one 13-bit
  key compare in the select, before the one-hot select of ``best_key``.

Both are logic depth in a cycle that keeps its edge, so the speed patch
(``c0/speed.patch``) replaces the two ripples by shallower logic that
computes the same bits, and keeps every register. The read class closed
here with +0.059 ns on the age macro, through a buffer between the pin and
its capture flop; C0 places every capture flop at its pins
(``flow/capture.tcl``). The path queue's pins kept +0.60 to +0.68 ns at
the shared east driver's lead, so C0 gives the queue macro a driver of its
own with a lower lead (DR-13), and needs no change of its enables.
