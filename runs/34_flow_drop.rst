.. ====================================================================
.. 34_flow_drop.rst : the flow's drop analysis at the feed points
.. ====================================================================

===================================================
Run 34: the flow's drop analysis at the feed points
===================================================

The final report stage of the layout flow solves the supply grid for each
net that the platform names, and in release 1.5 it did so with no source
file and with its own vectorless power. Its logs printed worst drops of
22.5% to 45.9% (``6_report.log`` of run 32), while the sign-off's IR check,
fed at the committed feed points of ``signoff/sched_power.toml`` with the
workload's activity, gave 0.83% to 1.91%. This run found the causes, gave
the flow's analysis the committed feed points, and measured every revision
at the flow's power and at the workload's. No layout changed.

1. Cause
========

The released logs printed the figures below, at the slow corner with the
flow's vectorless power.

.. table:: Stock analysis of release 1.5

   ========  ==========  ============  ============
   Revision  Power (mW)  VDD drop (%)  VSS drop (%)
   ========  ==========  ============  ============
   A0        62.7        35.32         38.45
   A1        62.7        35.31         38.54
   B0        58.2        25.45         22.52
   C0        73.0        45.92         31.11
   ========  ==========  ============  ============

The final report was run again on a copy of A0's filled database with the
feed points as the analysis's voltage sources (``-vsrc``), and the drop
stayed at 35.33% on VDD and 38.42% on VSS, so the source model was not the
main cause. The worst pins lay on Metal1 rows at the core's west edge
(0.778 V at x = 10 to 40 um, y = 831.6 um). The analysis takes the layer
resistances that the platform's ``setRC.tcl`` sets for signal wires, and
these differ from the technology LEF's by up to ten times.

.. table:: Layer resistances of A0's final database

   ==============  ====================  ==================
   Layer           Flow (ohm, per sq.)   LEF (ohm, per sq.)
   ==============  ====================  ==================
   Metal1          1.367                 0.135
   Metal2          0.507                 0.103
   Metal3          0.309                 0.103
   Via1 to Via4    2.0 a cut             20 a cut
   TopVia1         0.4 a cut             4.0 a cut
   TopVia2         0.22 a cut            2.2 a cut
   ==============  ====================  ==================

With the LEF's resistances and the feed points, A0 fell to 4.16% and 4.93%.
The sign-off also solves the grid with the kit's resistances. The rest of
the difference is power: the flow takes 62.7 mW on A0 at the slow corner
with no activity file, against the workload's 27.4 mW at the typical
corner. A power report of A0's final database in the layout tool, run by
hand, put 23.0 mW of the 62.7 mW in the macros, against 6.95 mW in the
sign-off's figure.

2. Fix
======

``flow/final_pre.tcl`` is the final report's pre-hook. It keeps the
platform's ``PWR_NETS_VOLTAGES`` and ``GND_NETS_VOLTAGES`` in a global
variable and clears them, so that the stock analysis of that stage is
skipped. It changes nothing in the database. ``flow/final_post.tcl`` then
sources ``flow/supply_drop.tcl``, which writes each net's feed points from
``signoff/sched_power.toml`` (``SCHED_POWER_SOURCES`` in
``flow/config.mk``) as a source file of 4 um squares, sets the LEF's layer
and via resistances with ``set_layer_rc``, solves VDD and VSS, and writes
``supply_drop.rpt``, ``VDD.vsrc``, ``VSS.vsrc`` and the connectivity
reports to the flow's reports folder. It stops on a feed point that it
can't read or that lies off the net's top layer. The pre-hook changes only
the two variables, and the post-hook runs after the database, the DEF, the
netlist and the parasitics are written and the timing is reported. A0's
final report now prints the flow's own lines below, then the solver's
report of each net with 62.7 mW and a worst drop of 49.9 mV on VDD::

   IR drop analysis for power nets is skipped because PWR_NETS_VOLTAGES is undefined
   IR drop analysis for ground nets is skipped because GND_NETS_VOLTAGES is undefined

and its ``supply_drop.rpt`` reads::

   net    supply_v  power_mw sources   worst_mv  average_mv worst_pct
   VDD       1.200     62.70     412      49.90       1.470      4.16
   VSS       0.000     62.70     391      59.20       1.530      4.93

``make flow-drop`` (``mk/flow_drop.mk``) reruns the final report on a copy
of each revision's filled database and its constraints, with the
revision's configuration, and compares the DEF that it writes with the one
beside the database. It then solves the same feed points in OpenROAD on
the final DEF with the sign-off's own power inputs: the typical cell
library, the sign-off's macro views, parasitics and port loads, and the
activity file of its workload run (``activity/activity.tcl``), read as
data and set pin by pin with ``set_power_activity``. It set the activity
of 160,543 pins and ports on A0 and A1, 156,927 on B0 and 167,459 on C0. ``make flow-drop-fault`` moves the first VDD
feed point to Metal5 and sees the final report stop. ``make signoff`` now
runs both after the sign-offs.

3. Results
==========

Both targets were run on the release 1.5 build of run 32, with
``DROP_BUILD`` naming that build and ``DROP_SIGNOFF`` its ``signoff/rel_sched``
folders. Every rerun final report wrote the released DEF byte for byte::

   a0 09697850ad7ce762a0a3e3370c01e96a
   a1 dd31f4cb5d2a7cc35b4b125474b5fa6b
   b0 17b79ff6af8e75d8cd963927065c5d65
   c0 2791899d569342d1dc6897ec8dc415e3

The table below gives the worst drop of each rail at the committed feed
points, as a share of the 1.2 V supply (``build/flow_drop/drop.txt``). The
flow's power is that of its final report, and the sign-off's figures are
those of its IR logs in run 32.

.. table:: Drop at the feed points by revision and rail

   ========  ====  ==========  ============  ==============  ============  =============
   Revision  Rail  Flow power  Drop at flow  Workload power  Drop at       Sign-off's
                   (mW)        power (%)     (mW)            workload (%)  IR figure (%)
   ========  ====  ==========  ============  ==============  ============  =============
   A0        VDD   62.7        4.16          27.4            1.32          1.32
   A0        VSS   62.7        4.93          27.4            1.62          1.63
   A1        VDD   62.7        4.17          27.4            1.32          1.32
   A1        VSS   62.7        4.94          27.4            1.62          1.63
   B0        VDD   58.2        3.21          19.7            1.60          1.60
   B0        VSS   58.2        2.97          19.7            0.83          0.83
   C0        VDD   73.0        5.63          23.0            1.91          1.91
   C0        VSS   73.0        3.92          23.0            1.29          1.29
   ========  ====  ==========  ============  ==============  ============  =============

At the workload's power the analysis gives the sign-off's figures on every
rail. A0's and A1's VSS differ in the last place only because the
analysis prints the drop to three digits (19.5 mV). At the flow's
vectorless power, every rail but B0's VSS is over the specification's 3%.
That limit applies at the workload's activity, where the sign-off's figure
signs off.

4. Commands
===========

The runs were::

   make flow-drop DROP_BUILD=REL DROP_SIGNOFF=REL/signoff/rel_sched
   make flow-drop-fault DROP_BUILD=REL

where ``REL`` is the build of run 32. ``make flow-drop`` took about 5 min.

5. Not run
==========

The whole flow was not run again in this run. Run 35 then ran it from a
clean checkout, and every final DEF equalled its release (``release-defs``,
which now holds C0 as well), with ``make flow-drop`` giving this table
again. The A1 and B0 ECO flows reach the same hooks through
``flow/config.mk`` and ``flow/config_b0.mk``, and A1's figures come from its
filled database through the A0 configuration, as ``eco/eco.mk`` runs it. No sign-off was
run. The size of the source squares was not varied. The flow's IR heat map
picture, which the stock report draws only where the layout tool has a
GUI, is no longer made.
