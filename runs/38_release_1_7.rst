.. ====================================================================
.. 38_release_1_7.rst : release 1.7 of A0, A1, B0, C0 and D0
.. ====================================================================

=============================================
Run 38: release 1.7 of A0, A1, B0, C0 and D0
=============================================

Release 1.7 adds D0, the compact outline of runs 36 and 37, to the four
released revisions. ``make signoff SIGNOFF_FLAGS=--record`` was run in a
clean checkout of commit e464361 beside the locked limits, with ``build/``
a link to an empty cache folder, and ``signoff run --release`` was then run
on the five configurations, one after the other, on the same build. The
commits after e464361 change documents only.

Two earlier attempts stopped. The first, on commit 757a4eb, was stopped by
hand after a few minutes, when the region measure was found to read a
message of the router in a script outside ``tools/``; commit 3bde014 moves
that reading into ``tools/route_regions.mk``. The second, on 3bde014,
stopped after 29 minutes at ``d0-route-regions``, which ``make signoff``
then ran before D0's build; commit e464361 runs it after.

1. Whole sign-off
=================

``make signoff`` took 6,365 s (106 min) and ended with exit status 0. The five
sign-offs passed::

   SIGNOFF PASS sched: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sched_a1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS sched_b0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sched_c0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sched_d0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every released final DEF equals its release byte for byte, and D0's equals
that of run 37 (``7cc1a9dda72652e531cd793e2b46c151``)::

   RELEASE PASS A0 09697850ad7ce762a0a3e3370c01e96a
   RELEASE PASS A1 dd31f4cb5d2a7cc35b4b125474b5fa6b
   RELEASE PASS B0 17b79ff6af8e75d8cd963927065c5d65
   RELEASE PASS C0 2791899d569342d1dc6897ec8dc415e3

The record run changed no row of ``runs/signoff.csv``, D0's rows of run
37 included. Every revision's first mutant draw caught 28 of 30 and 20 of
20, line coverage was 99.8% and branch coverage 99.3% on each, and gate
level passed 24 of 24 on each.

Every project check passed and every failing case failed, D0's included:
its floorplan check with the changed outline and the pin over the column,
its pin table, feed points and notes' outline against their generators,
scan shift, the four-state check of its routed netlist, the equivalence of
that netlist with B0's RTL, its views against its sign-off (12 rows within
2% or 20 ps), and the region measure with its spoiled guide. ``make
flow-drop`` gave the table of run 37 again, with D0 at 2.62% and 2.92% at
the flow's power and 0.90% and 0.81% at the workload's.

2. Release runs
===============

The results are given in the table below.

.. table:: Release sign-offs

   ====================  ===============================================  ======
   Configuration         Result                                           Time
   ====================  ===============================================  ======
   ``sched.toml``        SIGNOFF PASS, 30 passed, record and lock judged  596 s
   ``sched_a1.toml``     SIGNOFF PASS, 31 passed, record and lock judged  652 s
   ``sched_b0.toml``     SIGNOFF PASS, 30 passed, record and lock judged  662 s
   ``sched_c0.toml``     SIGNOFF PASS, 30 passed, record and lock judged  707 s
   ``sched_d0.toml``     SIGNOFF PASS, 30 passed, record and lock judged  668 s
   ====================  ===============================================  ======

The release runs leave out the kit's extra DRC rules, as the sign-off does
for a release of over 10,000 cells.

3. Continuous integration
=========================

``.ci/run`` in a fresh clone of e464361, with ``env -i`` and an empty home
folder, passed in 10 min 6 s (606 s), while the whole sign-off ran beside
it. It now places D0, runs its floorplan check with both fault cases, its
lock and design checks and its early sign-off. An earlier CI run of
757a4eb, with the sign-off stopped, took 9 min 33 s.
