.. ====================================================================
.. 23_release_1_1.rst : release 1.1 of A0, A1 and B0
.. ====================================================================

=========================================
Run 23: release 1.1 of A0, A1 and B0
=========================================

Release 1.1 adds B0 to A0 and A1. ``make signoff SIGNOFF_FLAGS=--record``
was run in a clean checkout of commit fad68bd beside the locked limits, with
``build/`` a link to an empty cache folder, and ``signoff run --release``
then on ``signoff/sched.toml``, ``signoff/sched_a1.toml`` and
``signoff/sched_b0.toml``, one after the other, on the same build.

1. Whole sign-off
=================

``make signoff`` took 5,554 s (93 min) and ended with exit status 0. The
three sign-offs passed::

   SIGNOFF PASS sched: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sched_a1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS sched_b0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A0's and A1's figures equal those of release 1.0.1, and their final DEFs
equal release 1.0.1's byte for byte::

   RELEASE PASS A0 09697850ad7ce762a0a3e3370c01e96a
   RELEASE PASS A1 dd31f4cb5d2a7cc35b4b125474b5fa6b

B0's layout equals the second layout of run 22, and its figures read::

   figures: synth_cells=33736 cell_area_um2=7.1108e+05 power_mw=19.859 setup_slack_ns=0.36203 hold_slack_ns=0.051184

The record run wrote B0's rows into ``runs/signoff.csv``. Every project check
passed and every failing case failed, the B0 ones included::

   GATES PASS: 26 new gates over 624 flops, each on one enable of its flops
   B0 PROOF PASS: every changed unit equals A1 with its gates as load enables and scan_en at 0
   the floorplan check caught the spare gate enable tied low
   the equivalence check caught the spare flop loaded from the wrong bit
   the release comparison caught the changed wire
   VIEWS PASS: 12 rows within 2% or 20 ps of the sign-off
   POWER PASS: 96032 instances in 8 classes, 0.0000% from the sign-off's total
   POWER PASS: A0 and B0 side by side

The views of each revision were compared with its own sign-off. The largest
difference was 5 ps on A0, A1 and B0 alike (B0's ``apb_ready`` clock to
output, 1.656 against 1.650 ns), against a limit of 2% or 20 ps.

2. Release runs
===============

The three release runs passed on the build of section 1, with the release
bars applied, nothing of the sign-off open, and the lock, the goals and the
recorded figures judged::

   SIGNOFF PASS sched: 30 passed; not applicable: frozen, rebuilt, levels, faults      (1,038 s)
   SIGNOFF PASS sched_a1: 31 passed; not applicable: rebuilt, levels, faults          (1,126 s)
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sched_b0: 30 passed; not applicable: frozen, rebuilt, levels, faults   (1,065 s)

B0's goals include its power goal of 23.0 mW, met at 19.859 mW.

3. CI
=====

``.ci/run`` passed in a fresh clone of commit 9a28355 with an empty home
folder in 643 s (10 min 43 s), with B0's lock, design and bench checks
added (16 of 16 bench runs in 107 s).

4. Open
=======

B0 is signed off, and its four misses of the project's own targets stand
in ``tb/pending`` with their figures: core clock insertion 2.063 to 2.274 ns
and skew 0.212 ns, APB clock insertion 0.931 ns and skew 0.507 ns, and clock
tree cells of 26,556 um2 against 21,000 (run 21's table of this layout).
