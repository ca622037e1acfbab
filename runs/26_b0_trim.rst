.. ====================================================================
.. 26_b0_trim.rst : B0 clock trim and the APB bridge without gates
.. ====================================================================

======================================================
Run 26: B0 clock trim and the APB bridge without gates
======================================================

Run 25 left two clock targets of B0 missed: the core flops' skew of 0.142 ns
(at most 0.1) and the APB clock's insertion of 0.431 to 0.937 ns with a skew
of 0.505 ns (at most 0.5 and 0.05). This run added a trim to the end of the
clock tree stage, took the APB bridge's two gates out of the power patch,
and took B0 from its RTL to GDS and its sign-off again. A0's final DEF keeps
the MD5 of release 1.0.1 (09697850ad7ce762a0a3e3370c01e96a) with the new
``flow/clock_tree.tcl``.

Trials ran the clock tree stage (``4_1_cts``) on B0's placement of run 25
with 8 threads, or the trim alone on run 25's ``4_cts.odb`` in one session.
Flop figures are from a copy of the clock report (slow corner, placement
parasitics, no derates).

1. Core skew
============

After the balance, 5,255 of run 25's 5,406 flops lay within one window of
0.1 ns. The rest sat under a few dozen leaves: the copy and word gates of
slice 1, whose branches end early, the spare taps, and the frame counter
gate's tree, whose upper inverters drive leaves up to 450 um apart. Each
leaf holds its flops within 3 ps, so the error lies in the leaves and the
cells above them, not inside a cluster.

The trim (``SCHED_TRIM_WINDOW`` in ``flow/config_b0.mk``; specification,
section 15.5) finds the window that holds the most flops and tries, for each
tree cell, spare gate and flop that lies wholly outside it, another size,
another net of the same polarity under the same gate or root, a buffer in
front of an early cell, and a copy of a late load's driver. It keeps the
change that most lowers the distance outside the window. Its steps on run
25's routed database, with a window of 0.09 ns and no derates, are given in
the table below.

.. table:: Trim on run 25's database

   ================================================  ===========  ========
   Changes tried                                     Spread (ns)  Time (s)
   ================================================  ===========  ========
   None                                              0.142        .
   Sizes of the script's tree cells                  0.137        3
   Sizes and moves, summed distance                  0.104        252
   Sizes, moves to the 12 nearest nets and buffers,  0.090        60
   with taps, chains and gate buffers
   The same, SRAM clock pins held within 0.01 ns     0.090        32
   ================================================  ===========  ========

Two faults were found on the way. With the summed distance alone, a flop
moved onto its gate buffer's net slowed the whole branch and was kept,
although it then arrived 0.15 ns early, so the furthest flop now counts a
hundred times. The first full trial also moved the SRAM drivers' chains,
whose pins the distance did not count, so cells with a macro below them
are no longer candidates or targets, and any change that moves an SRAM clock
pin by more than 0.01 ns is refused.

On B0's new placement (section 3) the trim stopped at 0.110 ns, because the
frame counter gate's two far leaves could not move by size or net alone.
The copy of a driver on its own input net, taking all of the driver's late
loads, cured it, once its edge into tree cells was allowed up to twice the
0.15 ns aim. A variable that held the dont_touch flag of the moved loads
overwrote the candidate's own, so a moved leaf lost its flag and the stage's
inverter repair cloned it, which took eight flops to 2.123 ns. With that
fixed, the stage reached 0.087 ns at its derate of 1.05 after 74 changes in
five rounds (54 sizes, 8 moves, 10 buffers, one copy and one removal), in
99 s.

2. APB clock
============

B0's two bridge gates put 77 of the 84 APB flops behind a gate cell and a
tree. Trees built by the script below them (trials k1 and k3), with the gates
on the pin's net and the gate's first inverter beside it, gave the sizes in
the table below on run 25's placement. The gate is reached at 0.127 ns and
takes about 0.2 ns on its own.

.. table:: APB gated flops by tree sizes, slow corner

   =================  ===============  ===============  ===============
   Upper, leaves      Gate output      Capture flops    Read data flops
   =================  ===============  ===============  ===============
   2x, 4x             0.333            0.653 to 0.696   0.593 to 0.598
   4x, 4x             0.358            0.596 to 0.632   0.558 to 0.562
   8x, 8x             0.410            0.628 to 0.652   0.604 to 0.606
   16x, 8x            0.495            0.692 to 0.714   0.681 to 0.683
   =================  ===============  ===============  ===============

No size reached 0.5 ns. A copy of the capture gate beside eight of its flops,
driving them directly, gave 0.495 ns with its clock pin at 0.146 ns, and
nine such gates would load the pin's net further. The stage's own tree call,
given the pin's net, treated the gates and the tap as registers and put up
to six inverters in front of them. The two gates saved 0.18 mW (run 21), so
the power patch no longer gates the bridge, and its 77 flops keep their
multiplexers as in A1 (specification, section 15). The APB tree is then
A0's: a tap and the tree builder's tree below it.

3. Results
==========

The new patch gives B0 24 gates on 547 flops (``make b0-gates``), and
``make b0-proof`` proves the eight changed units against A1. The RTL
change gave B0 a new placement. Its figures before and after are given in
the table below.

.. table:: B0 before and after

   ==============================  ==================  ==================
   Item                            Run 25              Run 26
   ==============================  ==================  ==================
   Core flops, insertion           1.845 to 1.987 ns   1.870 to 1.957 ns
   Core flops, skew                0.142 ns            0.088 ns
   SRAM clock pins                 1.443 to 1.466 ns   1.427 to 1.471 ns
   APB flops, insertion            0.431 to 0.937 ns   0.472 to 0.482 ns
   APB flops, skew                 0.505 ns            0.010 ns
   Clock tree cells, gates apart   19,046 um2          19,343 um2
   Setup, slow corner              +0.213 ns           +0.519 ns
   Hold, fast corner               +0.054 ns           +0.062 ns
   Power, workload                 19.376 mW           19.676 mW
   Static IR drop                  1.10%               1.60%
   Logic cells                     30,922              31,003
   ==============================  ==================  ==================

The sign-off of ``signoff/sched_b0.toml`` passed every check but the record,
whose recorded setup slack and excepted endpoints were run 25's::

   FAIL  record       14 of 16 items passed, 0 s
           fail excepted_endpoints: 12808, recorded as 12826 (within 0.02)
           fail setup_slack_ns: 0.51921, recorded as 0.21326 (within 0.143)

``make b0-check-floorplan`` (55.57% utilization, spares 4.74% within
93.4 um), ``b0-scan-shift``, ``b0-equiv``, ``b0-xcheck``,
``b0-xcheck-netlist``, ``b0-spare-eco`` and ``views-b0`` passed with their
fault cases, and ``make b0-power-breakdown`` split 19.676 mW as in
``doc/integration.rst``. The spare taps and the buffers below them draw
0.96 mW. The mutants left are run 25's three (``tb/pending``).
