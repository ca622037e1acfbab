.. ====================================================================
.. 25_release_1_2.rst : release 1.2 of A0, A1 and B0
.. ====================================================================

=========================================
Run 25: release 1.2 of A0, A1 and B0
=========================================

Release 1.2 carries B0 with the clock trees of run 24. ``make signoff
SIGNOFF_FLAGS=--record`` was run in a clean checkout of commit 8c7c48f
beside the locked limits, with ``build/`` a link to an empty cache folder.
The recorded figures were committed (ace3601), the checkout was brought to
that commit, and ``signoff run --release`` was then run on
``signoff/sched_b0.toml``, ``signoff/sched.toml`` and
``signoff/sched_a1.toml``, one after the other, on the same build.

Two earlier clean runs were stopped: one at commit 774e0f1 when the balance
of run 24, section 4, was chosen, and one at commit 81b0f05 whose trial
spare-flop ECO stopped with ECO-0044 (run 24, section 6).

1. Whole sign-off
=================

``make signoff`` took 2,798 s (47 min) and ended with exit status 0. The
three sign-offs passed::

   SIGNOFF PASS sched: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sched_a1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS sched_b0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A0's and A1's figures equal those of release 1.0.1, and their final DEFs
equal release 1.0.1's byte for byte::

   RELEASE PASS A0 09697850ad7ce762a0a3e3370c01e96a
   RELEASE PASS A1 dd31f4cb5d2a7cc35b4b125474b5fa6b

B0's final DEF equals that of run 24's second layout (MD5
a56beb4736e8bc39f8963497a03e00ff), and its figures read::

   figures: synth_cells=33736 cell_area_um2=7.0237e+05 wire_length_um=2.6851e+06 power_mw=19.376 setup_slack_ns=0.21326 hold_slack_ns=0.053509

The record run rewrote B0's rows of ``runs/signoff.csv`` (cell area, wire
length, power, setup and hold) and left A0's and A1's as they were. Every
project check passed and every failing case failed, the B0 ones included::

   GATES PASS: 26 new gates over 624 flops, each on one enable of its flops
   B0 PROOF PASS: every changed unit equals A1 with its gates as load enables and scan_en at 0
   the floorplan check caught the spare gate enable tied low
   spare_probe among 70 outputs and 2850 compare points: proved equal in 5.5 s
   VIEWS PASS: 12 rows within 2% or 20 ps of the sign-off   (A0, A1 and B0 each)
   POWER PASS: A0 and B0 side by side

2. Release runs
===============

.. table:: Release sign-offs

   ====================  ===============================================  ======
   Configuration         Result                                           Time
   ====================  ===============================================  ======
   ``sched_b0.toml``     SIGNOFF PASS, 30 passed, record and lock judged  579 s
   ``sched.toml``        SIGNOFF PASS, 30 passed, record and lock judged  578 s
   ``sched_a1.toml``     SIGNOFF PASS, 31 passed, record and lock judged  618 s
   ====================  ===============================================  ======

The release runs leave out the kit's extra DRC rules, as the sign-off does
for a release of over 10,000 cells.

3. B0's clock and power
=======================

The project's clock report of B0 (``make b0-clock-report``) reads as in
run 24::

   clock     sinks      count   min_ns  mean_ns   max_ns  skew_ns
   clk_core  flops       5406    1.845    1.927    1.987    0.142
   clk_core  sram          10    1.443    1.454    1.466    0.023
   clk_apb   flops         84    0.431    0.842    0.937    0.505

``make power-compare`` puts B0 at 19.376 mW against A0's 27.381 mW (-29.2%).
The clock tree cells, gates apart, hold 19,046 um2 in 1,441 cells and draw
5.548 mW, against 26,556 um2 and 6.016 mW in release 1.1. The spare cells
draw 1.588 mW, of which the spare taps and the 93 buffers below them take
0.77 mW on every edge although their gates are shut; in release 1.1 the
spare gates hung in the register taps' trees and the spare cells drew
0.998 mW.

4. Continuous integration
=========================

``.ci/run`` in a fresh clone of commit a39d443, with ``HOME`` an empty folder,
ended with exit status 0 in 355 s (5 min 55 s). A first attempt with the
whole environment emptied stopped in synthesis, which reads ``FLOW_HOME``
from the machine's environment; CI keeps that environment.

5. Open
=======

B0's core clock skew (0.142 ns against 0.1), the APB clock's insertion and
skew, and the three mutant survivors stay in ``tb/pending``.
