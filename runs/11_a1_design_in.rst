.. ====================================================================
.. 11_a1_design_in.rst : A1 changes measured and tried on routed A0
.. ====================================================================

==================================================
Run 11: A1 changes measured and tried on routed A0
==================================================

Before the A0 closure runs ended, the two A1 changes were written as RTL
patches and spare-cell edit scripts and tried on run 5's routed database.
The figures below are from that database, at the slow corner with the
sign-off's extracted parasitics and 5% derates, unless a line says
otherwise.

The clamp change needs the last nonzero elevation direction in a flop and
a limit of ``MAX_EL_STEP >> 1`` after a reversal. The gate-level patch takes
11 gates and one flop: a nonzero detect of the step (two NOR2 and a NAND2),
an XOR2 of the step's sign with the flop, a NAND2 that keeps the full limit,
an AND2 and two MUX2 that form the limit, and two MUX2 and an AND2 that load
the flop at the last decision phase and clear it on a load. The ten compare
pins of the row clamp move from the ``MAX_EL_STEP`` copy to the new limit.
The underrun change takes 14 gates and two flops: the flag, its enable, the
set and clear logic, the interrupt term, an address decode of
``INT_ENABLE`` (in A0 read bit 3 has no term of its own) and the read-data
term. The slacks on the paths that the changes touch are given in the table
below.

.. table:: Slack at the A1 changes (run 5's database)

   ================================================  ===========  ===========
   Path                                              A0           A1 trial
   ================================================  ===========  ===========
   ``MAX_EL_STEP`` copy into the row clamp, worst    3.085 ns     2.849 ns
   Worst into ``row_legal[0]``                       2.103 ns     1.995 ns
   Direction flop, setup                             .            3.009 ns
   Direction flop, hold at the fast corner           .            0.345 ns
   ``int_status[2:0]``, D                            4.09 ns      3.98 ns
   ``irq``, D                                        5.66 ns      5.48 ns
   ``ack_rdata[3]``, D                               3.51 ns      3.40 ns
   New ``UNDERRUN`` flag, D (from ``path_ready``)    .            2.42 ns
   New enable, D                                     .            3.70 ns
   ================================================  ===========  ===========

Every path keeps at least 1.5 ns over the planned 0.5 ns. The A1 trial
columns use the layout tool's own extraction. The spare clusters in reach
of each change, their free tracks and their use are given in the table
below. Every cluster holds two each of NAND2, NOR2, inverter, MUX2 and scan
flop and one each of XOR2, AND2, OR2 and A21OI, all on ``clk_core`` leaves.

.. table:: Spare clusters beside the changes (run 5's database)

   ==========  =====================  =========  ==================================
   Cluster     Distance               Used by    Routing around it, Metal1 to 5
   ==========  =====================  =========  ==================================
   spare_080   23 um from the clamp   Clamp      Metal1 to 5: 86, 75, 71, 84, 84%
                                                 of track length free
   spare_000   133 um from the clamp  Clamp      85, 74, 56, 75, 76% free
                                                 (the flop)
   spare_001   17 um from the irq     Underrun   11, 21, 37, 18, 13% in use
   spare_100   106 um from the irq    Underrun   12, 21, 29, 13, 12% in use
   spare_099   94 um from the irq     .          12, 19, 18, 6, 9% in use
   ==========  =====================  =========  ==================================

The planner's extra cluster (spare_000) was pulled towards the ``step_az``
flops, 133 um from the clamp, so only spare_080 and spare_001 lie within the
100 um reach of the compare. The scripts pick the nearest free spare by
query, so on the final database they took other clusters (run 12).

The ECO stage (``eco/eco_stage.tcl``) reads the routed database, runs the edit
scripts, destroys the wires of the touched nets inside an incremental global
route, and routes them again with the router's metal-only antenna cure. On
run 5's database the three variants routed in 2 to 4 s with no violation and
no antenna, the equivalence checker proved each netlist equal to its patched RTL (clamp
alone, underrun alone, both), and the scan shift passed through all twelve
chains. One fault came up on the way: the first underrun script tied both
spare flops' resets to the ``INT_STATUS`` reset branch, which then drove 9
loads against the fanout limit of 8, and the script now picks the nearest
branch of the same reset with room. ``make a1-equiv-fault`` miswires the
underrun change's enable mux, and the proof fails on it.
