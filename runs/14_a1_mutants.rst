.. ====================================================================
.. 14_a1_mutants.rst : survivors of the second mutant draw answered
.. ====================================================================

=================================================
Run 14: survivors of the second mutant draw
=================================================

The sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and CI runs the first draw on A0. A second draw
(``signoff run signoff/sched_a1.toml --only mutants --seed 2``) on the A1
RTL of release 1.0 had left five survivors with neither a test nor a written
reason::

   note: survivor 10 (all): .../sched_clock_gate.sv:12: ... test_enable
     inverted at pin SCE of g_slice[3].u_slice.u_score_gate.u_cell
   note: survivor 20 (all): .../sched_regs.sv:263: u_regs.record_strobe
     stuck at 1 as the condition of 'if (record_strobe) begin', in the
     logic of u_regs.records_low_full
   note: survivor 26 (all): .../sched_planner.sv:554: bit 0 of a constant
     inverted in 'fall_target_el < 0', in the logic of u_planner.fall_el_next
   note: survivor 91 (control): .../sched_regs.sv:95: '~ack' stuck at 1 in
     'armed & request_seen & ~answered & ~ack', in the logic of u_regs.access
   note: survivor 92 (control): .../sched_slice.sv:131: '~wen_a' stuck at 1
     in 'men_a & ~wen_a', in the logic of g_slice[0].u_slice.capture_a

All five lie in A0 logic, and the same draw on A0 left the same five. Two of
them could be seen at the ports but were not tested. No run carried
``RECORDS`` into its upper half, which the coverage check had also listed as
lines not reached, so a carry flag that falls one cycle after it is set
went unseen. The second is a register file that takes a transfer again while
its acknowledge is high. That repeats a write of 1 to ``INT_STATUS`` until
the request falls, and no run placed an event between the first write and
the last.

Two tests were added, and the RTL and the RTL hunks of the patches are
unchanged:

- The queue run (``tb/sched_tb.sv``) sends ignored records up to 0xFFFF of
  the low half of ``RECORDS``, pauses for 20 cycles, sends 40 more and reads
  ``RECORDS``. The records go in while the underrun count saturates, so the
  run does not take longer.
- The A1 underrun run (``eco/a1_underrun.patch``) writes 1 to ``UNDERRUN``
  during the clear after a core reset, with the planner enabled, and drives
  one underrun cycle in the first ``clk_core`` cycle after ``apb_ready``
  rises. The flag must then read 1. This is done nine times over three
  clears, so the two clocks meet at different phases. A0 has no event that
  reaches ``INT_STATUS`` without a flop, so the test has to use the A1 flag.

Both patches were made again with ``diff -uN`` from a copy of the new A0
tree. The patched ``rtl/`` trees of the clamp, underrun and A1 copies are
identical to those of release 1.0. The three reasons that stand for
mutants 10, 26 and 92, and for mutant 91 on A0, are in
``doc/verification.rst``, section 2. Mutant 26 changes no state. The
sign-off's proof of it ran out of its 20 s, and Yosys's ``equiv_make``,
``equiv_simple -seq 2`` and ``equiv_induct -seq 2`` proved the planner equal
to a copy with ``< 0`` changed to ``< 1`` (2,009 equivalence cells on A1,
proved in 5 s). The same script with ``< 2`` failed, as it must. Both
are now ``make clamp-proof`` and ``make clamp-proof-fault``, which ``make
signoff`` runs.

With the new tests the caught mutants fail as follows::

   20  test=queue: BENCH FAIL read RECORDS 0x038: 0x00000027 slverr 0,
       expected 0x00010027
   91  test=regs,then=underrun: BENCH FAIL read INT_STATUS after an underrun
       cycle just after its clear, trial 0 0x00c: 0x00000000 slverr 0,
       expected 0x00000008  (7 of the 9 trials)

The mutant figures before and after the change are given in the table
below. Every mutant caught before is still caught, as a comparison of each
``mutants.csv`` mutant by mutant showed.

.. table:: Mutants caught, all modules and control logic

   =============================  ==================  ==================
   Configuration and draw         Before              After
   =============================  ==================  ==================
   A0, first draw                 28 of 30, 20 of 20  28 of 30, 20 of 20
   A0, second draw                27 of 30, 18 of 20  28 of 30, 18 of 20
   A1, first draw                 28 of 30, 20 of 20  28 of 30, 20 of 20
   A1, second draw                27 of 30, 18 of 20  28 of 30, 19 of 20
   =============================  ==================  ==================

The coverage check now reaches the upper half of ``RECORDS``. The coverage
figures are given in the table below.

.. table:: Coverage

   =============  ====================  ====================
   Figure         Before                After
   =============  ====================  ====================
   A0 lines       99.5% (858 of 862)    99.8% (860 of 862)
   A0 branches    99.0% (287 of 290)    99.3% (288 of 290)
   A1 lines       99.5% (866 of 870)    99.8% (868 of 870)
   A1 branches    99.0% (293 of 296)    99.3% (294 of 296)
   =============  ====================  ====================

On A0 and A1 the design, bench and coverage checks pass (14 of 14, 16 of 16
and 3 of 3), and the workload measures 8.000 cycles a point. The clamp and
underrun copies alone pass their own benches (16 of 16 each). The run times
are given in the table below. Other jobs ran on the machine, and the same
check took up to 30% longer under load, so each pair was run side by side,
and the pairs marked low load ran with the machine otherwise idle.

.. table:: Run times

   ==============================================  ===========  ===========
   Check                                           Before       After
   ==============================================  ===========  ===========
   A0 bench check, low load                        57.6 s       57.2 s
   A0 simulated time, twelve runs                  3,280 us     3,280 us
   A1 simulated time, twelve runs                  3,427 us     3,434 us
   A1 ``test=regs,then=underrun``, simulated       114 us       121 us
   A0 mutants, first draw (CI), low load           211 s        210 s
   A0 mutants, first draw, under load              326 s        299 s
   A0 mutants, second draw, under load             368 s        333 s
   A1 mutants, first draw, under load              250 s        315 s
   A1 mutants, second draw, under load             271 s        339 s
   ==============================================  ===========  ===========

The CI share of the A0 checks is therefore unchanged. Not run here were the
gate-level check of the new bench on the synthesized and routed netlists,
which ``make signoff`` runs, and the whole sign-off. The queue run adds
65,534 records within a window that it already simulated, and the underrun
run adds 7 us. Mutant 91 stays a survivor of the second draw on A0.
