.. ====================================================================
.. 04_placement_36.rst : placement at 36 candidates
.. ====================================================================

=================================
Run 4: placement at 36 candidates
=================================

The restructured RTL was placed on the floorplan of the specification,
section 11. A first placement gave -3.64 ns before setup repair, all on bank
``A_ADDR`` pins, starting at ``u_frame.state[0]``. The copy and clear selects
were decoded from the frame state and steered the address, data and enable
muxes of all eight banks across the column. Each slice now has its own select
registers, loaded from the frame's next state. The same placement had nine
core chains of 593 flops against the limit of 600, so scan was widened to
twelve chains.

The final placement of this run, with those changes, gave the figures in the
table below (``make synth place place-timing``).

.. table:: Placement figures

   ======================================  ================
   Figure                                  Value
   ======================================  ================
   WNS, TNS after detailed placement       -3.26, -263.7 ns
   WNS, TNS after setup repair             +0.84, 0.0 ns
   Hold after repair (fast corner)         +0.045 ns
   Utilization at the floorplan, placed    55.97%, 55.92%
   Spare clusters, area, farthest cell     100, 4.29%, 90.3 um
   Scan chains                             11 x 491, 86
   Trial global route overflow             0
   ======================================  ================

The repair at placement resized 4,101 cells, rebuilt 297 cones and put in
1,694 buffers for 2,195 removed, for 0.3% less area. The worst endpoints
before it were the slices' partial scores and the age capture flops, whose
paths were left unsized by synthesis. The trial global route used 58% of
Metal2 and 57% of Metal3 with no overflow on any layer.

Also run on this placement: the equivalence proof of the placed netlist
against the RTL (equivalent, with ``scan_en`` held at 0), the early sign-off
(PARTIAL, lock, sdc, constrained and exceptions passing in both modes), and
the floorplan check (all items passing).

Not run: the clock tree, routing and the whole sign-off.
