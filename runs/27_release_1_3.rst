.. ====================================================================
.. 27_release_1_3.rst : release 1.3 of A0, A1 and B0
.. ====================================================================

=====================================
Run 27: release 1.3 of A0, A1 and B0
=====================================

Release 1.3 carries B0 with the trimmed clock trees and the APB bridge
without gates of run 26. ``make signoff SIGNOFF_FLAGS=--record`` was run in
a clean checkout of commit 2728742 beside the locked limits, with ``build/``
a link to an empty cache folder. The recorded figures were committed
(58cd1e8), the checkout was brought to that commit, and ``signoff run
--release`` was then run on ``signoff/sched.toml``,
``signoff/sched_a1.toml`` and ``signoff/sched_b0.toml``, one after the
other, on the same build. The commits between 2728742 and the release
change documents, the export of ``FLOW_HOME`` and ``PDK_ROOT`` in the
Makefile and the name of one level in the power breakdown's tables.

1. Whole sign-off
=================

``make signoff`` took 2,696 s (45 min) and ended with exit status 0. The
three sign-offs passed::

   SIGNOFF PASS sched: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sched_a1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS sched_b0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A0's and A1's figures equal those of release 1.0.1, and their final DEFs
equal release 1.0.1's byte for byte::

   RELEASE PASS A0 09697850ad7ce762a0a3e3370c01e96a
   RELEASE PASS A1 dd31f4cb5d2a7cc35b4b125474b5fa6b

B0's final DEF equals that of run 26 (MD5
17b79ff6af8e75d8cd963927065c5d65). The record run rewrote B0's rows of
``runs/signoff.csv`` and left A0's and A1's as they were::

   sched_b0,power_mw,19.6762
   sched_b0,setup_slack_ns,0.519208
   sched_b0,hold_slack_ns,0.062173

Every project check passed and every failing case failed, the B0 ones
included::

   GATES PASS: 24 new gates over 547 flops, each on one enable of its flops
   B0 PROOF PASS: every changed unit equals A1 with its gates as load enables and scan_en at 0
   the floorplan check caught the spare gate enable tied low
   spare_probe among 70 outputs and 2844 compare points: proved equal in 4.6 s
   VIEWS PASS: 12 rows within 2% or 20 ps of the sign-off   (A0, A1 and B0)
   POWER PASS: A0 and B0 side by side

2. Release runs
===============

The results are given in the table below.

.. table:: Release sign-offs

   ====================  ===============================================  ======
   Configuration         Result                                           Time
   ====================  ===============================================  ======
   ``sched.toml``        SIGNOFF PASS, 30 passed, record and lock judged  489 s
   ``sched_a1.toml``     SIGNOFF PASS, 31 passed, record and lock judged  543 s
   ``sched_b0.toml``     SIGNOFF PASS, 30 passed, record and lock judged  537 s
   ====================  ===============================================  ======

The release runs leave out the kit's extra DRC rules, as the sign-off does
for a release of over 10,000 cells.

3. B0's clock and power
=======================

The project's clock report of B0 (``make b0-clock-report``) reads as in
run 26::

   clock     sinks      count   min_ns  mean_ns   max_ns  skew_ns
   clk_core  flops       5400    1.870    1.913    1.957    0.088
   clk_core  sram          10    1.427    1.441    1.471    0.043
   clk_apb   flops         86    0.472    0.477    0.482    0.010

``make power-compare`` puts B0 at 19.676 mW against A0's 27.381 mW
(-28.1%). The clock tree cells, gates apart, hold 19,343 um2 in 1,442 cells
and draw 5.713 mW. The APB bridge draws 0.206 mW, where its two gates had
brought it to 0.029 mW in release 1.2.

4. Continuous integration
=========================

``.ci/run`` in a fresh clone of commit 795b47f ended with exit status 0 in
312 s (5 min 12 s). It ran with the whole environment emptied but ``PATH``,
and with ``HOME`` an empty folder. A first attempt at c83b3e7 stopped in
synthesis, whose script read ``FLOW_HOME`` from the environment while the
Makefile only defaulted it; commit 795b47f exports it.

5. Open
=======

The three mutant survivors stay in ``tb/pending``.
