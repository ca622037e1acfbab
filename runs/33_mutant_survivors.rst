.. ====================================================================
.. 33_mutant_survivors.rst : tests and proofs for the mutant survivors
.. ====================================================================

==================================================
Run 33: tests and proofs for the mutant survivors
==================================================

Up to release 1.5 the testbench, the reference model and the A1 patches
were held unchanged, so the mutants that the sign-off's mutant check left
alive on A0, A1, B0 and C0 were answered by written reasons alone. This run
gave each survivor a test in the bench where the ports can show it, and a
project check or proof where they cannot. The RTL, the constraints and every
layout are unchanged. The bench still has twelve runs.

1. Survivors before
===================

The survivors of the mutant check in release 1.5 are given in the table
below. Mutant 91 of A0's second draw is caught on A1 by the underrun run,
and mutant 26 was proved equal by ``make clamp-proof`` in run 14.

.. table:: Survivors of release 1.5

   ========  =========  ======  ==============================================================
   Drawn on  Draw       Mutant  Change
   ========  =========  ======  ==============================================================
   A0        First      0       Test input of the planner's tables clock gate stuck at 0
   A0        First      1       Bit 2 of window row 3's row group in slice 0 stuck at 0
   A0        Second     10      Test input of slice 3's score clock gate inverted
   A0        Second     91      Register file takes a transfer again while its acknowledge is
                                high
   A0        Second     92      Bank A of slice 0 captures its output after a write
   B0, C0    First      97      ``u_regs.records_low_full`` never reset
   C0        First      5       Carry of the age adder across the nibbles in slice 3's scorer
                                7 stuck at 0
   ========  =========  ======  ==============================================================

2. Tests in the bench
=====================

Three survivors are caught by new cases in existing runs:

- Mutant 5: the window run starts with one decision for each of the 36
  scorers in which a carry of the age sum from bit 0 through bits 1 to 4
  decides the point, checked against the model, which is also asked whether
  a score moved by 32 would give the point to the competitor.
- Mutant 91: the regs run writes 1 to ``INT_STATUS.SYNC_MISSED`` and raises
  the event on the third to the twelfth ``clk_core`` edge after the request,
  at five phases of the two clocks. Every such event falls in cycle n of the
  write or later (interface specification, section 8), so the bit must stay
  set.
- Mutant 97: the queue run takes ``RECORDS`` to 0xFFFF and resets the block
  there, with the APB reset alone, the core reset alone and both, each
  followed by a read in the first cycle after the reset and by records that
  must count as section 10 gives. These cases pass with the mutant on B0,
  because B0's counter clock gates pass every edge while the core reset is
  asserted and the first edge loads the flag with 0. The test-mode run
  therefore takes ``RECORDS`` to 0xFFFF before its core reset with
  ``clk_core`` stopped, and the records after it must count from 0. That
  case catches the mutant.

The mutant check's rows for the three are given below (``signoff run
signoff/sched_c0.toml --only mutants``, ``signoff run signoff/sched.toml
--only mutants --seed 2``, and the same on B0)::

   5,all,caught,test=window,".../sched_scorer.sv:64: g_slice[3].u_slice.g_scorer[7].u_scorer.carry[0] stuck at 0 ..."
   91,control,caught,test=regs,"rtl/sched_regs.sv:95: '~ack' stuck at 1 in 'armed & request_seen & ~answered & ~ack' ..."
   97,control,caught,"test=reset_sweep,then=test_mode",".../sched_regs.sv:395: u_regs.records_low_full is never reset"

Mutant 91 fails with ``INT_STATUS 0x00000000 ... sync-missed event on
clk_core edge 3 after the request ... expected 0x00000002``, and mutant 97
with ``read RECORDS in test mode 0x038: 0x00010021 ..., expected
0x00000021``. On A0 the twelve runs now simulate 4.71 ms in place of 3.28
ms, about 6.4 s of the bench check's simulation time in place of 4.2 to 5.3
s, on a shared machine. The four extra climbs of ``RECORDS`` to 0xFFFF take
most of the added time.

3. Checks and proofs outside the bench
======================================

Mutant 92 was simulated beside the design on the same inputs: the twelve
runs, three more reset seeds and 40 core resets placed in the cycle in which
bank A of slice 0 captures a read. After one of those resets the two capture
registers differed for 642 cycles, and no port differed in any run, since
both users of the register read the bank before they use it. The written
reason in the verification document, section 2, stands.

Mutants 0 and 10 change a clock gate's test input, which only the scan
chains would show, and the RTL ties ``scan_out`` low. ``make scan-gates``
(with ``a1-``, ``b0-`` and ``c0-scan-gates``) holds every clock gate's test
input to the port that the specification gives and proves by SAT that every
gate is open in shift, and the gates on ``scan_mode`` in test mode. ``make
scan-gates-fault`` fails on both mutants.

Mutant 1 is proved without effect in functional mode by ``make
row-group-proof``, on the sources of all four revisions, in three parts (the
planner, each slice, the choice of four) joined by a written argument; the
proofs take 65 s with four jobs. ``make row-group-proof-fault`` fails each
part on its planted case. Test mode is outside the proof.

4. Survivors after
==================

The mutant check still counts 0, 1, 10, 26 and 92, since it judges at the
ports and proofs of its own may not finish. ``tb/pending`` lists them with
their answers. The figures of the draws are given in the table below. The
first draws are those of the whole sign-offs of run 35. The second draws ran
on the sources of commit 737e790, with ``--seed 2``, which run 35's equal.

.. table:: Mutant draws after the new tests

   ========  ==========  =============  ===============  =======================
   Revision  Draw        All modules    Control logic    Survivors
   ========  ==========  =============  ===============  =======================
   A0        First       28 of 30       20 of 20         0, 1
   A0        Second      28 of 30       19 of 20         10, 26, 92
   A1        First       28 of 30       20 of 20         0, 1
   A1        Second      28 of 30       19 of 20         10, 26, 92
   B0        First       28 of 30       20 of 20         0, 1
   C0        First       28 of 30       20 of 20         0, 1
   ========  ==========  =============  ===============  =======================

The new cases passed the sign-off's gate-level check on the synthesized and
routed netlists of all four revisions, from three random starts and from all
ones (24 of 24 items each), in the whole sign-offs of run 35. Coverage there
is 99.8% of lines and 99.3% of branches on every revision.
