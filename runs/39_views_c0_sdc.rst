.. ====================================================================
.. 39_views_c0_sdc.rst : C0's functional constraints in its views
.. ====================================================================

=================================================
Run 39: C0's functional constraints in its views
=================================================

``make views-c0`` delivered ``sdc/sched_func.sdc`` made from A0's
functional constraints, and its check passed. This run measured the copy
of each revision before and after the views were changed to copy each
revision's own functional constraints, and added a failing case for the
check. No layout changed: every layout was built again from the committed
files, and ``make release-defs`` held A0, A1 and B0 to release 1.3 and C0 to
release 1.5, while D0's DEF gave run 37's checksum (``7cc1a9dd...``).

1. Before
=========

The layouts and the views of A0, A1, B0, C0 and D0 were built at commit
ef459c0 (``make views``, ``views-b0``, ``views-c0``, ``views-d0``). The copy
of each mode was made by a pattern rule whose source was
``constraints/sched_<mode>.sdc``, which is A0's file for ``func`` on every
revision. ``views-c0`` passed C0's constraints only to the Liberty views.
``make -n views-c0`` printed, for the copy::

   VIEW_SDC_SOURCE=constraints/sched_func.sdc VIEW_SDC_COPY=build/views/c0/sdc/sched_func.sdc

The constraint check read that copy back against the constraints written
from the same file, so it printed ``SDC PASS`` with 834 constraints. C0's
delivered copy held the figures in the table below.

.. table:: C0's functional copy

   =============================================  ==========  ==========
   Constraint                                     Before      After
   =============================================  ==========  ==========
   ``clk_core`` period                            7.142 ns    6.25 ns
   ``clk_core`` setup uncertainty                 0.215 ns    0.188 ns
   Crossing, reset and ``scan_en`` max delays     7.142 ns    6.25 ns
   Core scan port budgets (22 delays)             1.8 ns      1.5625 ns
   =============================================  ==========  ==========

2. Change
=========

``mk/views.mk`` takes each mode's source from ``VIEW_SDC_SOURCE_<mode>``:
``FUNC_SDC`` for ``func``, which ``views-c0`` sets to
``constraints/sched_func_c0.sdc``, and ``constraints/sched_shift.sdc`` for
``shift``. The copy and the constraints that its check compares with are
written from that source in one run of the layout tool. A stamp per mode
holds the source's name and content, so that a copy is made again when
either changes. The Liberty views' constraint file follows the same stamp
and is rewritten only when its content changes.

``make views-c0-fault`` makes C0's functional copy from A0's constraints on
C0's routed database and checks it as C0's. It printed ``SDC FAIL`` on 58
lines, 29 on each side: the period, the setup uncertainty, the five written
max-delay constraints and the 22 core scan port delays.

3. After
========

The views of all five revisions were made again with the change. C0's copy
gives the figures in the table above, and its check passed with 834
constraints. Of the 13 files of each revision's views (layout, netlist,
abstract, three Liberty views, three SPEF files, two copies and the two sets
of constraints written from their sources), only C0's functional copy and
the constraints written from its source changed. Every other file was byte
for byte as before, by checksum. A0's and A1's copies had first been made
under the new rule by a build that read the working tree, and were made
again under the old rule before this comparison.

``make signoff`` was then run on the same build with the change, as section
4 gives.

4. Sign-off
===========

``make signoff`` ran on the same build with the change (commit 5754172) in
101 minutes and ended with exit 0. It gave SIGNOFF PASS for A0, A1, B0, C0
and D0, ``release-defs`` held every layout to its release, and
``views-c0-fault`` failed as section 2 gives. ``views-compare-all`` passed
on all five revisions. C0's 12 rows were within 5 ps of its sign-off, which
``views-compare`` reads with C0's functional constraints as before.
