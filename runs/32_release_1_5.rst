.. ====================================================================
.. 32_release_1_5.rst : release 1.5 of A0, A1, B0 and C0
.. ====================================================================

==========================================
Run 32: release 1.5 of A0, A1, B0 and C0
==========================================

Release 1.5 takes C0's clock tree of run 31 into the release; A0, A1 and B0
are those of release 1.3. ``make signoff SIGNOFF_FLAGS=--record`` was run in
a clean checkout of commit 3ed21f8 beside the locked limits, with
``build/`` a link to an empty cache folder. The recorded figures were
committed (3c45a05), the checkout was brought to that commit, and
``signoff run --release`` was then run on ``signoff/sched.toml``,
``signoff/sched_a1.toml``, ``signoff/sched_b0.toml`` and
``signoff/sched_c0.toml``, one after the other, on the same build. The
commits after 3ed21f8 change documents and the recorded figures only.

1. Whole sign-off
=================

``make signoff`` took 4,797 s (80 min) and ended with exit status 0. The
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

C0's final DEF equals that of run 31 (md5 2791899d569342d1dc6897ec8dc415e3),
and the record run changed C0's rows of ``runs/signoff.csv``::

   sched_c0,cell_area_um2,729541        (run 30: 728327)
   sched_c0,hold_slack_ns,0.082712      (run 30: 0.070978)
   sched_c0,power_mw,22.9828            (run 30: 23.1499)
   sched_c0,setup_slack_ns,0.238917     (run 30: 0.072155)
   sched_c0,wire_length_um,2.8156e+06   (run 30: 2.83202e+06)

Every project check passed and every failing case failed, the C0 ones
included::

   C0 PROOF PASS: the scorer and the select equal B0's, and every other file is B0's
   C0 keeps every B0 gate, with its enable and flops
   the floorplan check caught the capture flop off its pin
   FOLD PASS: 29 gate copies folded onto 25 originals, each with the original's enable, test input and clock
   netlist proved equal (exit 0)                       (c0-equiv, and A1's and B0's proofs)
   the fold refused the copy on another enable
   the release comparison caught the changed wire
   VIEWS PASS: 12 rows within 2% or 20 ps of the sign-off   (A0, A1, B0 and C0)
   POWER PASS: B0 and C0 side by side

The clock reports, C0's timing by path class and the power breakdowns read
as in run 31 (C0) and run 27 (A0 and B0): C0's flops at 1.900 to 1.991 ns
with 0.091 ns of skew, the queue macro 0.336 ns ahead, the worst class the
age term into the scores at +0.238 ns, 22.983 mW against B0's 19.676 mW,
and 1,612 clock tree cells, gates apart, on 20,840 um2.

2. Release runs
===============

The results are given in the table below.

.. table:: Release sign-offs

   ====================  ===============================================  ======
   Configuration         Result                                           Time
   ====================  ===============================================  ======
   ``sched.toml``        SIGNOFF PASS, 30 passed, record and lock judged  574 s
   ``sched_a1.toml``     SIGNOFF PASS, 31 passed, record and lock judged  602 s
   ``sched_b0.toml``     SIGNOFF PASS, 30 passed, record and lock judged  570 s
   ``sched_c0.toml``     SIGNOFF PASS, 30 passed, record and lock judged  675 s
   ====================  ===============================================  ======

The release runs leave out the kit's extra DRC rules, as the sign-off does
for a release of over 10,000 cells.

3. Continuous integration
=========================

``.ci/run`` in a fresh clone of 5171d6c, with ``env -i`` and an empty home
folder, passed in 6 min 35 s (395 s), while the release runs ran beside
it. It runs C0's lock, design and bench checks as well as those of A0, A1
and B0.
