.. ====================================================================
.. 35_release_1_6.rst : release 1.6 of A0, A1, B0 and C0
.. ====================================================================

==========================================
Run 35: release 1.6 of A0, A1, B0 and C0
==========================================

Release 1.6 takes the bench's new cases and the checks and proofs of run 33,
the flow's drop analysis at the feed points of run 34 and the unit pictures
into the release. No layout changes. ``make signoff SIGNOFF_FLAGS=--record``
was run in a clean checkout of commit 7e75bbe beside the locked limits, with
``build/`` a link to an empty cache folder, and ``signoff run --release``
was then run on ``signoff/sched.toml``, ``signoff/sched_a1.toml``,
``signoff/sched_b0.toml`` and ``signoff/sched_c0.toml``, one after the
other, on the same build. The commits after 7e75bbe change documents only.

A first attempt on commit 737e790 stopped after 28 minutes at ``make
release-defs``, which then ran before C0 was built and so found no C0 DEF.
Commit 7e75bbe moves the comparison after C0's build.

1. Whole sign-off
=================

``make signoff`` took 5,155 s (86 min) and ended with exit status 0. The
four sign-offs passed::

   SIGNOFF PASS sched: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sched_a1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS sched_b0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sched_c0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every final DEF equals its release byte for byte (``runs/release_1_5.md5``),
and the record run changed no row of ``runs/signoff.csv``::

   RELEASE PASS A0 09697850ad7ce762a0a3e3370c01e96a
   RELEASE PASS A1 dd31f4cb5d2a7cc35b4b125474b5fa6b
   RELEASE PASS B0 17b79ff6af8e75d8cd963927065c5d65
   RELEASE PASS C0 2791899d569342d1dc6897ec8dc415e3

The figures that moved are not recorded ones. They are given in the table
below, against release 1.5 (run 32).

.. table:: Bench, coverage and mutants

   ==============================  ==============  ==============
   Figure                          Run 32          Run 35
   ==============================  ==============  ==============
   Mutants, A0, first draw         28/30, 20/20    28/30, 20/20
   Mutants, A1, first draw         28/30, 20/20    28/30, 20/20
   Mutants, B0, first draw         28/30, 19/20    28/30, 20/20
   Mutants, C0, first draw         27/30, 19/20    28/30, 20/20
   Lines, A0 to C0                 99.8%           99.8%
   Branches, A0 to C0              99.3%           99.3%
   Gate level, each revision       24 of 24        24 of 24
   ==============================  ==============  ==============

Every project check passed and every failing case failed, the new ones
included::

   SCAN GATES PASS: 46 clock gates, 46 on scan_mode and 0 on scan_en; 46 open in shift, 46 of 46 on scan_mode open in test mode
   SCAN GATES PASS: 70 clock gates, 46 on scan_mode and 24 on scan_en; 70 open in shift, 46 of 46 on scan_mode open in test mode
   the scan gate check failed on both planted cases, as it must
   ROW GROUP PROOF PASS: slice 0 reads the mutant's row group only for an illegal row, sched_planner, ...
   ROW GROUP PROOF PASS: the choice of four is blind to an illegal key's score
   the row group proofs failed on all three planted cases, as they must
   the release comparison caught the changed wire
   the drop analysis stopped at the feed points off the top layer
   VIEWS PASS: 12 rows within 2% or 20 ps of the sign-off   (A0, A1, B0 and C0)

``make flow-drop`` gave the table of run 34 again, figure for figure: at
the committed feed points the flow's vectorless power drops 2.97% to 5.63%,
and the workload's 0.83% to 1.91%, the sign-off's figures. Each revision's
final report now prints its drop at the feed points (A0's VDD: 4.16% at
62.7 mW).

2. Release runs
===============

The results are given in the table below.

.. table:: Release sign-offs

   ====================  ===============================================  ======
   Configuration         Result                                           Time
   ====================  ===============================================  ======
   ``sched.toml``        SIGNOFF PASS, 30 passed, record and lock judged  590 s
   ``sched_a1.toml``     SIGNOFF PASS, 31 passed, record and lock judged  599 s
   ``sched_b0.toml``     SIGNOFF PASS, 30 passed, record and lock judged  527 s
   ``sched_c0.toml``     SIGNOFF PASS, 30 passed, record and lock judged  588 s
   ====================  ===============================================  ======

The release runs leave out the kit's extra DRC rules, as the sign-off does
for a release of over 10,000 cells.

3. Continuous integration
=========================

``.ci/run`` in a fresh clone of 7e75bbe, with ``env -i`` and an empty home
folder, passed in 8 min 30 s (510 s), while the whole sign-off ran beside
it. It now runs the scan gate check of all four revisions as well.
