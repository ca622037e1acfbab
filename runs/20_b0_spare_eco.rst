.. ====================================================================
.. 20_b0_spare_eco.rst : trial spare-flop ECO on the routed B0
.. ====================================================================

===============================================
Run 20: trial spare-flop ECO on the routed B0
===============================================

In B0 each spare cluster's two scan flops are clocked through a spare clock
gate of their own domain. In the routed B0 of this run the gate's enable
(``GATE``) sits on a branch of ``scan_en``, which is low in operation, and
its test input (``SCE``) on ``scan_mode``, so the spare flops clock only in
test. A metal ECO that needs a flop moves that enable to a tie high, or to
logic of its own. This run tries that once on the routed B0 database and
proves the result equal to a patched RTL. It is a trial, and neither the B0
RTL nor the B0 layout is changed by it.

1. Run
======

``make b0-spare-eco`` and ``make b0-spare-eco-fault`` (``mk/b0_eco.mk``) were
run on 2026-12-23 with 4 threads, in a working tree at commit 7268fb2, on the routed B0 database
``build/b0/sched/results/ihp-sg13g2/sched/base/6_final.odb`` (MD5
``4a7f620ab4071d89b64a126cbfa1e920``) and its filled-stage constraints, with
the B0 RTL copy in ``build/b0/src`` of the same build, each from an empty
``build/b0_eco``. The first target took 38 s (edit and reroute, extraction
and final report, proof), the second 12 s. The ECO stage printed::

   ECO spare flop: spare_071_sdfrbpq_1_0 on u_planner.pos_el[0], 59.6 um from its driver, 1 branches of u_planner.pos_el[0]
   ECO spare gate: spare_071_slgcp_1_0 enabled by spare_071_high, was net9664
   ECO spares used: 2, nets touched: 4, reroute 2.6 s, antenna violations: 0

Before the route existed, the edit script and the proof were run once on a
copy of the placed B0, with the router's commands left out. They chose the
same cluster there.

2. Change
=========

``eco/b0_spare_flop.tcl`` runs in the ECO stage of A1 (``eco/eco_stage.tcl``)
and finds everything by query. It takes the flop that drives
``u_planner.pos_el[0]`` (elevation bit 0 of the mirror position, loaded
behind the planner's state gate), checks that it is clocked from
``clk_core``, and takes the nearest unused spare flop on ``clk_core``. It
then checks that the flop's cluster gate clocks that flop and is shut in
operation, by ``scan_en`` or by a tie low of its own, moves the gate's enable
to the cluster's tie high and loads the flop's ``D`` from the source, on the
nearest branch of it with room under the fanout limit of 8. The flop keeps
its clock, its reset on the tie high and its scan pins, so it stays at
position 244 of chain 9. The edits are listed in the table below.

.. table:: Edits of the trial

   =========================  ======  ========================  ========================
   Instance                   Pin     Net before                Net after
   =========================  ======  ========================  ========================
   ``spare_071_slgcp_1_0``    GATE    ``net9664`` (``scan_en``  ``spare_071_high``
                                      branch)
   ``spare_071_sdfrbpq_1_0``  D       ``spare_071_low_3``       ``u_planner.pos_el[0]``
   =========================  ======  ========================  ========================

The two cells stand at (1,484.4, 1,003.6) and (1,520.4, 999.8) um, and the
flop is 59.6 um from the source flop. The tie high now holds the two resets
and the enable. The source net had 6 loads and now has 7, so it needed no
buffer branch. The other flop of the cluster (``spare_071_sdfrbpq_1_1``)
clocks on every edge too and loads its tie low.

The patched RTL (``b0/spare_flop.patch``, applied by make to a copy of
``build/b0/src``) adds ``pos_el_delayed`` to ``sched.sv``. It loads
``pos_el[0]`` on every rising edge of ``clk_core`` and has no reset, as the
spare flop's reset is tied inactive. Nothing reads it.

3. Layout
=========

The touched nets were rerouted in 2.6 s with no router violation and no
antenna violation. A comparison of the COMPONENTS and NETS sections of the
B0 DEF and the ECO DEF, made outside the make targets, found the same 95,724
instances at the same places and orientations and with the same masters, and
found changes in the four touched nets alone (``net9664``, ``spare_071_high``,
``spare_071_low_3``, ``u_planner.pos_el[0]``). No other net's wiring moved.
The figures of the flow's final report, with the layout tool's own
extraction, are given in the table below.

.. table:: Routed B0 and the trial ECO, final report

   ====================================  ===========  ===========
   Figure                                B0           Trial ECO
   ====================================  ===========  ===========
   Worst setup slack                     +0.608 ns    +0.608 ns
   Worst hold slack                      +0.057 ns    +0.057 ns
   Setup TNS                             0.000 ns     0.000 ns
   Setup slack into the spare flop       .            +5.832 ns
   Hold slack into the spare flop        .            +0.190 ns
   Instances                             95,724       95,724
   Instances added, removed or moved     .            0, 0, 0
   Nets with changed pins or wiring      .            4
   Router and antenna violations         .            0, 0
   ====================================  ===========  ===========

On the hold path at the fast corner, the source flop's clock arrives at
0.786 ns through the planner's gated tree and the spare flop's at 0.882 ns
through its own gate on a tap of the east row. The data arrives at 0.990 ns
against a required time of 0.800 ns. Both final reports also list two
fanout misses of B0 itself, at the gated clocks of
``u_bridge.u_capture_gate`` (37 loads) and ``u_bridge.u_rdata_gate`` (32
loads), which the ECO does not touch.

The scan shift check (``make scan-shift`` with the ECO netlist and B0's chain
list) shifted all twelve chains with their listed lengths and no unknown
output, in 2.9 s.

4. Proof
========

The first proof used the A1 recipe unchanged: the ECO netlist against the
patched RTL, in the mode of A1 with free registers and ``scan_en`` held low.
It passed, and so did the netlist of the failing case (section 5), whose
spare flop loads the wrong bit. The equivalence checker leaves out every
register that no output shows, and with ``scan_en`` low the spare flop's
output reaches only the scan input of the next flop in its chain. Two other
settings were tried on the failing case (``make a1-equiv-one`` on copies in
``build/b0_eco/experiments``) and did not bring the flop into the proof.
With the RTL register named ``spare_071_sdfrbpq_1_0``, as the netlist names
the flop, the proof still passed. In the checker's register-by-register mode
the whole B0 gave no answer, because 453 registers found no partner, the
unused spare flops and the clock gates of the RTL among them.

The proof therefore observes the flop. ``b0/spare_flop_probe.patch`` adds the
output ``spare_probe``, driven by ``pos_el_delayed``, to a second copy of the
patched RTL, and make gives a copy of the ECO netlist the same output, driven
from the spare flop's output net (``scan_q_9_244``), which the edit script
records. The design of the ECO itself keeps no such port. The proof must then
compare every common output and compare point, ``spare_probe`` among them,
and a fault on the flop must end unequal at ``spare_probe``. The results are
given in the table below.

.. table:: Proofs of the trial and of the failing case

   ==========================================  ==================  ===================
   Proof                                       Trial ECO           Failing case
   ==========================================  ==================  ===================
   A1 recipe, patched RTL                      passed, 12.9 s      passed, 14.1 s
                                                                   (fault unseen)
   A1 recipe, register named as the flop       not run             passed
                                                                   (fault unseen)
   Register by register, named                 not run             no answer
   A1 recipe with ``spare_probe``              passed, 25.6 s,     unequal at
   (``make b0-spare-eco``)                     70 outputs and      ``spare_probe``,
                                               2,850 points        6.4 s
   ==========================================  ==================  ===================

The proof times follow the load of the machine. The same proof of the trial
took 9.8 s in a first run on the same database.

The passing proof compared 70 outputs (the 69 output bits of B0 and
``spare_probe``) and 2,850 compare points in all, and left no point of either
design unpaired. It still says nothing of the second spare flop, which stays
unobserved.

5. Failing case
===============

``tests/cases/b0_eco_bad/other_source.tcl`` runs after the edit script in
the same stage and moves the spare flop's ``D`` to ``u_planner.pos_el[1]``.
``make b0-spare-eco-fault`` rerouted the five touched nets in 2.4 s with no
violation, and the proof ended unequal (exit 1) with its one difference at
``spare_probe``, as the target requires. The target printed::

   the equivalence check caught the spare flop loaded from the wrong bit

6. Not checked
==============

The trial was not signed off. Its timing figures are the final report's,
with the layout tool's extraction, and not the sign-off's. No sign-off
configuration exists for it, and the B0 it rests on had not been signed off
either. The layers below Metal1 were not compared with B0 by XOR, and no GDS
was streamed. DRC and LVS were not run. The testbench was not run on the
patched RTL, because the new register has no reader. The clock power of the
opened gate and its two flops was not measured.

The plan of B0 ties the spare gate's enable low through a tie cell of its
own. Since commit 77f46f5 the enable is on ``scan_en`` instead, because the
sign-off's timer left the flops behind a tied gate unclocked. The edit script
accepts either, and was seen to run on a placed B0 with the tie low and on
the routed B0 with ``scan_en``.
