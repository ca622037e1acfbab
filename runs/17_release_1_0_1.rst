.. ====================================================================
.. 17_release_1_0_1.rst : release 1.0.1 of A0 and A1
.. ====================================================================

=====================================
Run 17: release 1.0.1 of A0 and A1
=====================================

Release 1.0.1 changes views, tests, checks and documents only, so its
layouts must equal those of release 1.0. ``make signoff
SIGNOFF_FLAGS=--record`` was run in a clean checkout of commit 3004b0b beside
the locked limits, and ``signoff run --release`` then on
``signoff/sched.toml`` and on ``signoff/sched_a1.toml``, one after the other,
on the same build.

1. Whole sign-off
=================

``make signoff`` took 50 min (3,000 s) and ended with exit status 0. Both
sign-offs passed::

   SIGNOFF PASS sched: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sched_a1: 30 passed; not applicable: rebuilt, levels, faults, record

The recorded figures equal those of release 1.0 in every column, so
``runs/signoff.csv`` did not change. The figures of A0 read::

   figures: bench_cycles_per_point=8 die_area_um2=2.2333e+06 cell_area_um2=7.2818e+05
   power_mw=27.381 period_ns=7.142 setup_slack_ns=0.15648 hold_slack_ns=0.074426

Every project check passed and every failing case failed, the new ones
included::

   CLAMP PROOF PASS: the lower elevation clamp below 1 equals the clamp below 0 on A0 and A1
   the clock tree script stopped on a slice and on a bank taken out of the floorplan
   SPEF PASS: slow and fast capacitance 1.12 and 0.88 times typical, resistance unchanged, every net within 0.1% of the sign-off's
   VIEWS PASS: 12 rows within 2% or 20 ps of the sign-off
   the comparison with the sign-off caught its failing case
   POWER PASS: 94619 instances in 8 classes, 0.0000% from the sign-off's total
   the power breakdown stopped at the unclassifiable cell
   XOR PASS: 10 layers, no difference

The scan shift of every chain, the four-state checks of the RTL and both
netlists, the three equivalence proofs of A1 and the floorplan check passed
as in release 1.0. The mutant check of A0 gave 28 of 30 and 20 of 20, with
the new tests of run 14 in the bench.

2. Release runs
===============

Both release runs passed on the build of section 1, with the release bars
applied, nothing open, and the lock and the recorded figures judged::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sched: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  frozen       7 of 7 items passed, 387 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sched_a1: 31 passed; not applicable: rebuilt, levels, faults

As in release 1.0, the DRC used the main rules of the kit's deck, and the
extra rules were not run. The gate-level check of the bench with the new
tests of run 14 passed on the synthesized and routed netlists (24 of 24).
