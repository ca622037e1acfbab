.. ====================================================================
.. 22_b0_signoff.rst : B0 from RTL to GDS and its sign-off
.. ====================================================================

=====================================
Run 22: B0 from RTL to GDS, sign-off
=====================================

B0 was taken from its RTL (``make b0-rtl``, the A1 copy with
``b0/power.patch``) to GDS in ``build/b0/sched`` with ``make b0-gds``, and
signed off with ``signoff run signoff/sched_b0.toml -j 8``. Two layouts were
signed off. The first showed three faults, and the second passed every check
but the record, which needs a first ``--record`` run. The power goal of 23.0
mW was met on both.

1. Placement and global route
=============================

B0 was judged at placement before it was routed, with the patch as first
written. Its figures against A0's in the same flow are given in the table
below. The worst unrepaired paths ran from the age macro's capture register
into slice 3's partial sums through weak cells, and the placement repair
cleared them. A trial global route of B0 on the stock tree, with the flow's
layer adjustments, left 106 gcell edges over capacity by 148 tracks, where
A0 left 143 by 226, all south-west of the path queue macro in both. The
detailed router resolved these on both revisions.

.. table:: B0 at placement

   ======================================  ==================  ==================
   Figure                                  A0                  B0
   ======================================  ==================  ==================
   Utilization at the floorplan            56.02%              55.54%
   Cell area at the floorplan (um2)        656,718             651,141
   Placed WNS, TNS before repair (ns)      -1.94, -91.6        -2.76, -328.1
   Placed WNS after setup repair (ns)      .                   +0.761
   Spare clusters, farthest cell (um)      100, 92.3           100, 91.1
   Global route overflow, trial            143 edges           106 edges
   ======================================  ==================  ==================

2. First B0 layout
==================

The first layout was routed at commit 7268fb2, with the power patch as
first written and the tree of run 19, section 5. Its sign-off failed three
checks::

   ERROR rtl          read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
   FAIL  electrical   fanout/func/slow_1p08V_125C: 2 pins over; worst u_bridge.u_capture_gate.u_cell/GCLK 37 (at most 8)
   FAIL  clocks       slew/func/typ_1p20V_25C: 636.05 ps (at most 150), u_bridge.req_wdata[16]$_DFF_P_/CLK
   figures: power_mw=20.175 setup_slack_ns=0.085895 hold_slack_ns=0.049791

The causes and fixes were these:

- The two output registers of the path queue, an array of two words in A1,
  load on clock gates of their own in B0. The sign-off's RTL reader took the
  array for a memory with two write clocks, which it can't map. The patch now
  declares the pair as a packed vector ``[0:1][31:0]``, whose bits keep the
  order of A1's array, so the gate list and the proof of run 18 match them by
  name. Both passed again, and the four-state check of the RTL passed.
- The two APB bridge gates (45 and 32 flops) had no tree, because the stage's
  own tree call builds only the nets it is given, and A0 has no APB gate. The
  APB tree call now takes the nets behind the APB gates as well.
- Earlier, on B0's placement, the sign-off's early run had failed
  ``constrained`` with 154 unconstrained scan inputs in both modes. The timer
  passes no clock through a gate whose enable is a constant, whatever its test
  input, so the spare flops behind their tied-off gates were unclocked. The
  spare gate's enable is now ``scan_en``, which is low in operation and free
  in the functional constraints (commit 77f46f5).

3. Second B0 layout
===================

The second layout was routed at commit 86d46f8, with the tree of run 19,
section 6, and the APB fix. Its sign-off passed 29 checks in 1,199 s::

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   ERROR record       runs/signoff.csv has no row for sched_b0: run once with --record, and commit it
   figures: power_mw=19.859 setup_slack_ns=0.36203 hold_slack_ns=0.051184 ir_drop_pct=1.0465

The main figures of the two layouts and of A0 are given in the table below.

.. table:: A0 and the B0 layouts

   ==================================  ============  ============  ============
   Figure                              A0, run 17    B0 first      B0 second
   ==================================  ============  ============  ============
   Power, workload, typical (mW)       27.381        20.175        19.859
   Clock network, sign-off (mW)        9.716         .             6.462
   Setup slack, slow (ns)              +0.156        +0.086        +0.362
   Hold slack, fast (ns)               +0.074        +0.050        +0.051
   Static IR drop                      1.63%         .             1.05%
   Cell area (um2)                     728,177       716,950       711,076
   Utilization at the floorplan        56.02%        55.54%        55.54%
   Logic cells (sign-off size check)   31,769        .             30,922
   Mutants caught, all and control     28/30, 20/20  28/30, 19/20  28/30, 19/20
   ==================================  ============  ============  ============

The hold slack of the second layout is at the fast corner in the functional
mode, on a path into a bank's write data. The project's checks on the second
layout passed: the equivalence check of the routed netlist against the B0 RTL
(``make b0-equiv``), the scan shift of all 12 chains (``make b0-scan-shift``),
the four-state check of the routed netlist, the floorplan check and its
failing case, and the feed points, which equal A0's.

4. Clock report
===============

The project's clock report of the second layout (``make b0-clock-report``,
slow corner, placement parasitics, no derates) is given below::

   clock     sinks      count   min_ns  mean_ns   max_ns  skew_ns
   clk_core  flops       5406    2.063    2.171    2.274    0.212
   clk_core  sram          10    1.692    1.701    1.718    0.025
   clk_apb   flops         84    0.424    0.836    0.931    0.507

The core flops miss both targets of the specification (2.2 ns and 0.1 ns),
although run 19 met them on the placement before the path queue change
(2.052 to 2.134 ns, 0.083 ns). The latest flops are spare flops under the
register tap ``clock_tap_east_1_3``, whose gates the tree builder left at the
leaf level, so the gate's own insertion of 0.14 to 0.2 ns lands on top. The
other flops span 0.134 ns, because the balance aligns each register tap on
the middle of all its sinks, spare flops included. Two more attempts on this
placement missed as well:

.. table:: Spare gate attempts on the second placement

   ==========================================  ==============  =======  ===========
   Attempt                                     Flops (ns)      Skew     Chain stages
   ==========================================  ==============  =======  ===========
   As routed                                   2.063 to 2.274  0.212    228
   Spare gates hung by arrival, after balance  2.045 to 2.303  0.258    .
   Spare gates hung by arrival, before balance 2.062 to 2.295  0.233    .
   Spare gates fed from the gate taps          2.216 to 2.296  0.081    439
   ==========================================  ==============  =======  ===========

The last kept the skew but added 0.1 ns of insertion and 211 chain stages
that toggle on every edge, so the layout was kept as routed. The APB clock
misses its targets (0.5 ns and 0.05 ns) because 77 of its 84 flops are now
behind the two new bridge gates and the APB tree has no balance. The sign-off
passed its own clock checks, port skew and slew. All four misses stand in
``tb/pending``.

5. Not checked
==============

The second layout's sign-off had no record row, so its figures were not
compared with a recorded run. The clock report reads placement parasitics.
No hand-off view of B0 was built in this run.
