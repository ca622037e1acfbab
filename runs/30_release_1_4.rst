.. ====================================================================
.. 30_release_1_4.rst : release 1.4 of A0, A1, B0 and C0
.. ====================================================================

==========================================
Run 30: release 1.4 of A0, A1, B0 and C0
==========================================

Release 1.4 adds C0, the speed grade at 6.25 ns, to A0, A1 and B0 of
release 1.3. ``make signoff SIGNOFF_FLAGS=--record`` was run in a clean
checkout of commit 4f6a8f4 beside the locked limits, with ``build/`` a link
to an empty cache folder. The recorded figures were committed (ce075a2),
the checkout was brought to that commit, and ``signoff run --release`` was
then run on ``signoff/sched.toml``, ``signoff/sched_a1.toml``,
``signoff/sched_b0.toml`` and ``signoff/sched_c0.toml``, one after the
other, on the same build. The commits after 4f6a8f4 change documents, the
tool notes and the recorded figures only.

1. Whole sign-off
=================

``make signoff`` took 4,619 s (77 min) and ended with exit status 0. The
four sign-offs passed::

   SIGNOFF PASS sched: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sched_a1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS sched_b0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sched_c0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A0's, A1's and B0's final DEFs equal release 1.3's byte for byte, and
their recorded figures did not change::

   RELEASE PASS A0 09697850ad7ce762a0a3e3370c01e96a
   RELEASE PASS A1 dd31f4cb5d2a7cc35b4b125474b5fa6b
   RELEASE PASS B0 17b79ff6af8e75d8cd963927065c5d65

C0's final DEF equals that of run 29, and the record run added C0's rows
to ``runs/signoff.csv``::

   sched_c0,power_mw,23.1499
   sched_c0,setup_slack_ns,0.072155
   sched_c0,hold_slack_ns,0.070978

Every project check passed and every failing case failed, the C0 ones
included::

   C0 PROOF PASS: the scorer and the select equal B0's, and every other file is B0's
   C0 keeps every B0 gate, with its enable and flops
   the floorplan check caught the capture flop off its pin
   FOLD PASS: 29 gate copies folded onto 25 originals, each with the original's enable, test input and clock
   netlist proved equal (exit 0)                       (c0-equiv, and A1's and B0's proofs)
   the fold refused the copy on another enable
   VIEWS PASS: 12 rows within 2% or 20 ps of the sign-off   (A0, A1, B0 and C0)
   POWER PASS: B0 and C0 side by side

The clock reports, C0's timing by path class and the power breakdowns read
as in run 29 (C0) and run 27 (A0 and B0): C0's flops at 1.903 to 1.989 ns
with 0.085 ns of skew, the queue macro 0.326 ns ahead, the worst class the
compare stage at +0.071 ns, and 23.150 mW against B0's 19.676 mW.

2. Release runs
===============

The results are given in the table below.

.. table:: Release sign-offs

   ====================  ===============================================  ======
   Configuration         Result                                           Time
   ====================  ===============================================  ======
   ``sched.toml``        SIGNOFF PASS, 30 passed, record and lock judged  505 s
   ``sched_a1.toml``     SIGNOFF PASS, 31 passed, record and lock judged  578 s
   ``sched_b0.toml``     SIGNOFF PASS, 30 passed, record and lock judged  552 s
   ``sched_c0.toml``     SIGNOFF PASS, 30 passed, record and lock judged  578 s
   ====================  ===============================================  ======

The release runs leave out the kit's extra DRC rules, as the sign-off does
for a release of over 10,000 cells.

3. Continuous integration
=========================

``.ci/run`` in a fresh clone of f73edd5, with ``env -i`` and an empty home
folder, passed in 9 min 40 s, while the release build ran beside it. It
runs C0's lock, design and bench checks as well as those of A0, A1 and B0.
