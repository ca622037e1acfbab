.. ====================================================================
.. 13_release.rst : release runs of A0 and A1
.. ====================================================================

===================================
Run 13: release runs of A0 and A1
===================================

With A0 and A1 signed off and the layer XOR clean (run 12),
``signoff run --release`` was run on ``signoff/sched.toml`` and then on
``signoff/sched_a1.toml``, one after the other, on the build of run 12 in
the clean checkout of commit d272bee beside the locked limits. A release
run applies the release bars, under which nothing may be open, and judges
the recorded figures of ``runs/signoff.csv``. Both passed::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sched: 30 passed; not applicable: frozen, rebuilt, levels,
   faults

   PASS  frozen       7 of 7 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS sched_a1: 31 passed; not applicable: rebuilt, levels, faults

The figures equal those of run 12. The DRC of both runs used the main rules
of the kit's deck, as a release of a block over 10,000 cells does, and the
extra rules were not run. Release 1.0 is marked in the README.
