.. ====================================================================
.. 15_views_rc.rst : view parasitics at their corners' RC
.. ====================================================================

==============================================
Run 15: view parasitics at their corners' RC
==============================================

The hand-off views of release 1.0 carried the layout tool's own extraction
with the platform's nominal RC at all three corners. The sign-off extracts
with OpenROAD and scales the capacitance per corner, as its corner note says::

   PASS  corners      12 of 12 items passed, 299 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

The slow view was therefore faster than the block's own sign-off. The layout
tool can't scale extracted capacitance (``tools/logs/views_adjust_rc.log``),
so each corner's SPEF is now extracted by OpenROAD from the final DEF, with
the technology, cell and SRAM LEF, the sign-off's cut resistances and
``adjust_rc`` on coupling and ground capacitance (1.12 slow, 0.88 fast,
nominal resistance). The layout tool still writes each Liberty view, reading
that SPEF. The change is in ``mk/views.mk`` and ``scripts/views/extract.tcl``.

1. Runs
=======

The views were built on the build of ``make signoff`` in a clean checkout of
release 1.0, whose layout repeats run 10 (slow setup +0.156 ns, fast hold
+0.074 ns). ``VIEWS_A0_SOURCE``, ``VIEWS_A0_DATABASE`` and ``VIEWS_A1_SOURCE``
pointed at that build, ``VIEWS_SIGNOFF_DIR`` at its sign-off folder of A0,
and ``VIEWS_DIR`` at a separate folder. The last run was ``make views
views-fault views-compare views-compare-fault`` from an empty folder, which
took 4 min 53 s with 4 threads for each tool run. Each extraction took about
30 s, and the comparison with its failing case 21 s. Every check of both
revisions passed, and every failing case failed::

   SPEF PASS: slow and fast capacitance 1.12 and 0.88 times typical, resistance unchanged
   CORNERS PASS: every judged arc is faster at typical than at slow, and at fast than at typical
   PINS PASS: names, directions, uses and shapes agree
   SDC PASS: build/.../a1/sdc/sched_func.sdc gives the 836 constraints of the source
   SDC PASS: build/.../a1/sdc/sched_shift.sdc gives the 835 constraints of the source
   the corner, pin, parasitics and constraint checks caught their failing cases
   SPEF PASS: slow and fast capacitance 1.12 and 0.88 times typical, resistance unchanged, every net within 0.1% of the sign-off's
   VIEWS PASS: 12 rows within 2% or 20 ps of the sign-off
   VIEWS FAIL: 2 of 12 rows missing or over the limit
   the comparison with the sign-off caught its failing case

2. Parasitics
=============

The parasitics check of A0 reads::

   typical: 43302 nets, 434.676 pF in all
   slow/typical capacitance: 1.12000 in all, 1.11999 to 1.12001 over 41017 nets of 0.5 fF or more, required 1.12
   slow/typical resistance: 0 of 43302 nets differ
   fast/typical capacitance: 0.88000 in all, 0.87999 to 0.88001 over 41017 nets of 0.5 fF or more, required 0.88
   fast/typical resistance: 0 of 43302 nets differ

Against the sign-off's own SPEF of the same layout, every net agrees within
rounding at every corner (the largest ratio is 0.99999). The sign-off writes
the nominal values with ``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``, and the
views scale the values with ``*C_UNIT 1 PF``. The typical files are equal
line by line apart from the date. The layout tool reads each SPEF with 1,228
drivers unannotated (``report_parasitic_annotation``): the outputs of the
1,200 unconnected spare cells, as with its own extraction, and the 28 unread
inputs, whose nets have no load and which OpenROAD leaves out.

The change of extractor moved the views more than the scaling alone. The
layout tool's nominal extraction gives less resistance than OpenROAD with the
cut resistances: ``apb_addr[11]`` has 15.7 ohm there against 69.9 ohm (49.9
ohm of wire and one 20 ohm via), and 2% more capacitance in all. The typical
view, whose capacitance did not change in scale, is therefore 40 ps slower at
``trk_ready``. The clock-to-output arcs of the views, with a 0.1 ns slew at
the clock port, 10 fF on each output and no derate, are given in the table
below (longest of each interface, ns).

.. table:: Clock-to-output arcs of A0, release views and run 15

   ===============  =====================  =====================  =====================
   Outputs          Slow, before / after   Typical, before /      Fast, before / after
                                           after
   ===============  =====================  =====================  =====================
   ``trk_ready``    4.208 / 4.449          2.645 / 2.685          1.761 / 1.721
   ``path_*``       2.780 / 2.889          1.774 / 1.817          1.199 / 1.216
   ``apb_*``        0.999 / 1.020          0.649 / 0.651          0.438 / 0.435
   ``scan_out[*]``  3.786 / 4.064          2.421 / 2.504          1.616 / 1.615
   ===============  =====================  =====================  =====================

The A1 views differ from those of A0 by 3 ps at most (``trk_ready``, slow).

3. Agreement with the sign-off
==============================

``scripts/views/compare_signoff.py`` takes the worst port of each interface
from a view timed by ``scripts/views/port_timing.tcl`` and the same port from
the sign-off's ``sta.tsv`` (worst slack by port, reference latency) and
``effective.sdc`` (period, uncertainty, budget, derates) of
``timing/func/slow_1p08V_125C`` and ``fast_1p32V_m40C``. Both sides are
counted from the clock edge at the input of the clock port's driving cell. A
view is placed in a test top with the ``sg13g2_buf_2`` driving cell on every
input, clocks included, 10 fF on every output and propagated clocks. Its
setup and hold figures are the requirements at the port (the period less the
setup slack, the negated hold slack, with zero input delay) and its
clock-to-output figures the arrivals at the port. The sign-off's figures follow
from its slack S, period T, uncertainty U, budget D and the latency L of the
budget's reference pin as given in the table below. ``sta.tsv`` gives L as
the mean of early and late, which is the latency without derates. The
budgets count from the late arrival (1.05 L) for setup and the early one
(0.95 L) for hold, as the 25 port paths that ``setup.rpt`` and ``hold.rpt``
show in full confirm to 0.0 ps.

.. table:: Sign-off figures from its slack

   =======================  =============================
   Figure                   From the sign-off
   =======================  =============================
   Setup requirement        T - U - (1.05 L + D) - S
   Clock-to-output          T - U + 1.05 L - D - S
   Hold requirement         0.95 L + D - U - S
   Min clock-to-output      S + 0.95 L - D + U
   =======================  =============================

The first comparison placed the view without derates and failed on all six
clock-to-output rows, while setup and hold agreed within 4 ps::

   setup                trk_*   trk_valid           1.148    1.151   -0.003   0.023  PASS
   clock_to_output      trk_*   trk_ready           4.480    4.701   -0.221   0.094  FAIL
   clock_to_output      path_*  path_valid          2.920    3.063   -0.143   0.061  FAIL
   hold                 trk_*   trk_data[36]        0.576    0.577   -0.001   0.020  PASS
   min_clock_to_output  trk_*   trk_ready           1.133    1.076   +0.058   0.022  FAIL
   min_clock_to_output  path_*  path_data[17]       1.060    1.006   +0.054   0.020  FAIL

Each failing sign-off figure is the view's times 1.05 (late) or 0.95 (early)
to within 3 ps, so the view's clock-to-output arcs carry no derate, while its
setup and hold arcs were written with the constraints' derates. A chip that
times the block with its own 5% cell derates puts them on those arcs and on
the driving cells. The test top now takes the driving cells, loads and
derates of ``constraints/sched_func.sdc``, and the integration notes say so
(``doc/integration.rst``, section 8). The table below gives the worst port of
each row with the release views and with this run's views, both timed in that
test top.

.. table:: Views against the sign-off, A0 (ns; limit 2% or 20 ps)

   ==========================  ==========  =================  ========  =============  =============
   Arc, corner                 Interface   Worst port         Sign-off  Release views  Run 15
   ==========================  ==========  =================  ========  =============  =============
   Setup, slow                 ``trk_*``   ``trk_valid``      1.151     1.058 (FAIL)   1.151
   Setup, slow                 ``path_*``  ``path_ready``     1.245     1.273 (FAIL)   1.245
   Setup, slow                 ``apb_*``   ``apb_sel``        1.485     1.459          1.484
   Clock-to-output, slow       ``trk_*``   ``trk_ready``      4.701     4.450 (FAIL)   4.704
   Clock-to-output, slow       ``path_*``  ``path_valid``     3.063     2.951 (FAIL)   3.066
   Clock-to-output, slow       ``apb_*``   ``apb_rdata[22]``  1.095     1.075          1.098
   Hold, fast                  ``trk_*``   ``trk_data[36]``   0.577     0.539 (FAIL)   0.578
   Hold, fast                  ``path_*``  ``path_sync``      0.581     0.546 (FAIL)   0.582
   Hold, fast                  ``apb_*``   ``apb_addr[3]``    -0.020    -0.024         -0.018
   Min clock-to-output, fast   ``trk_*``   ``trk_ready``      1.076     1.061          1.077
   Min clock-to-output, fast   ``path_*``  ``path_data[17]``  1.006     0.968 (FAIL)   1.007
   Min clock-to-output, fast   ``apb_*``   ``apb_slverr``     0.361     0.360          0.362
   ==========================  ==========  =================  ========  =============  =============

With the release views seven rows fail, by up to 0.251 ns at ``trk_ready``.
With this run's views the largest difference is 3 ps. The A1 views, compared
with the sign-off of A1 in the same build by ``make view-compare
VIEW_REVISION=a1`` (with its source, database and sign-off folder given),
pass all twelve rows by the same margins, and their SPEF files equal that
sign-off's net by net. The remaining 1 to 3 ps were not traced further. They
lie within the model's lookups at the test top's lumped pin loads (18.6 fF
at ``clk_core``, where the driving cell gives a slew of 75.6 ps against 73.4
ps on the sign-off's extracted net). For the APB hold row the sign-off's own
worst port is ``apb_wdata[14]`` (-0.020 ns), the same figure as
``apb_addr[3]``.

4. Not checked
==============

The comparison covers A0 and A1 in the functional mode at the slow and fast
corners. The typical corner, the scan ports and the shift mode were not
compared, and ``make views-compare`` itself runs on A0 alone. The sign-off's
``sta.tsv`` holds only the worst path to each endpoint, so a port whose path
is beaten at every endpoint by a worse one from elsewhere has no figure
there. The comparison then fails on it as missing, which did not happen
here. The cause of the 1 to 3 ps that remain was not isolated, and the
derates of a chip other than this block's own constraints were not tried.
The count of unannotated drivers is written to each Liberty run's log, but
no check holds it.
