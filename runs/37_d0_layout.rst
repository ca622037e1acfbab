.. ====================================================================
.. 37_d0_layout.rst : D0 layout and sign-off in the fixed outline
.. ====================================================================

===================================================
Run 37: D0 layout and sign-off in the fixed outline
===================================================

D0 was laid out from its fixed outline (run 36, section 3) to GDS in
``build/d0`` with ``flow/config_d0.mk`` (``make d0-gds``), and signed off by
``signoff run signoff/sched_d0.toml --record``. The first layout met every
sign-off limit, and the project's clock report then showed two misses of 2
ps, in the flops' skew and in the APB clock's insertion. Both were mended in
the clock tree stage, and the last layout gave SIGNOFF PASS with every D0
target met.

1. Route
========

Floorplan to GDS takes about three minutes on eight threads. The global
route of the last layout is given beside the trial's in the table below,
from the router's own report.

.. table:: Global route by layer (usage %)

   ==========  =======  =======  =======
   Layer       A0       Trial    D0
   ==========  =======  =======  =======
   Metal1      14.7     21.9     23.1
   Metal2      50.2     54.3     53.9
   Metal3      49.8     55.3     55.8
   Metal4      33.8     37.5     37.4
   Metal5      20.4     22.7     23.5
   ==========  =======  =======  =======

No track overflows. The edges over the adjusted capacity, all with free
tracks, are 320 by 425 tracks (trial 326 by 605, A0 143 by 226), and the
tightest area is (1,224.0, 345.6) to (1,252.8, 374.4) um at 109%, below the
path queue macro's west end as on A0. The east corridor did what it was
for: the gcell column at the die's east edge beside the two macros has 17
gcells over their adjusted capacity by 75 tracks, against 35 by 309 on the
trial and 34 by 127 on A0. By region (``make d0-route-regions``) the
channels run Metal3 at 77 to 80% and the east region at 50%, about as on
the trial. Detailed routing left no violation in the router's check, so
no ECO stage was needed on the routed database. Setup and hold were +0.586
and +0.099 ns at global route.

.. image:: ../doc/images/route_d0.png
   :width: 420
   :alt: D0 global route usage by gcell

2. Clock tree
=============

The first layout's clock report (``make d0-clock-report``) gave the flops
an insertion of 1.817 to 1.919 ns and a skew of 0.102 ns, over the target of
0.1 ns. The trim of ``flow/clock_tree.tcl`` had stopped at a spread of 0.100
ns with seven registers outside its window. The latest were the two flops of
spare cluster 36 (1.919 ns), which stand in the channel between the age and
queue macros, 37 and 45 um from their gate on either side of it. Moved
beside the gate in a copy of the database, they arrived at 1.866 ns. The
attempts are given in the table below, each on a copy of the build from the
same placement.

.. table:: Flops' skew by clock report

   ====================================================  ===========  ===================
   Change                                                Skew (ns)    Flops' insertion
   ====================================================  ===========  ===================
   None (first layout)                                   0.102        1.817 to 1.919 ns
   Trim reach 400 to 600 um                              0.102        unchanged
   Trim tries 40 nets a pin instead of 12                0.106        .
   Spare flops over 20 um from their gate moved (83)     0.089        2.097 to 2.185 ns
   Spare flops over 38 um from their gate moved (12)     0.081        1.871 to 1.952 ns
   ====================================================  ===========  ===================

The trim's two settings could not reach it: the nets that would bring the
gate into the window lay outside the nearest twelve, and trying more nets
led the trim elsewhere. Moving most spare flops made the gated trees 0.3 ns
later as a whole. The last change is kept (``flow/d0/clock_tree.tcl``,
``SCHED_SPARE_FLOP_REACH = 38``). The trial with 40 nets ran from a copy of
the script that was not kept.

The same report gave the APB flops 0.490 to 0.502 ns, over the 0.5 ns of the
APB clock's insertion, as C0's had been before its APB tap moved to the
``clk_apb`` pin. With the tap at the pin (``SCHED_APB_TAP_AT_PIN``, as in
C0) they arrive at 0.439 to 0.451 ns, and the core tree is unchanged. The
last clock report::

   clock     sinks      count   min_ns  mean_ns   max_ns  skew_ns
   clk_core  registers   5386    1.429    1.912    1.952    0.523
   clk_core  flops       5376    1.871    1.913    1.952    0.081
   clk_core  sram          10    1.429    1.435    1.442    0.013
   clk_apb   flops         86    0.439    0.446    0.451    0.012

The macros lead the flops' mean by 0.471 to 0.484 ns, as in B0. The clock
tree cells without the gates take 18,462 um2 (``make d0-power-breakdown``
on the first layout, against B0's 19,343 um2).

3. Sign-off
===========

The figures of the last layout's sign-off, which ``runs/signoff.csv``
records, are given in the table below beside the first layout's.

.. table:: D0 sign-off

   =================================  ===============  ===============
   Figure                             First layout     Last layout
   =================================  ===============  ===============
   Die area                           2,009,412 um2    2,009,412 um2
   Setup, slow corner                 +0.205 ns        +0.324 ns
   Hold, fast corner                  +0.073 ns        +0.062 ns
   Power, workload, typical corner    19.51 mW         19.52 mW
   Static drop                        0.93%            0.90%
   Mutants caught                     28/30, 20/20     28/30, 20/20
   Verdict                            SIGNOFF PASS     SIGNOFF PASS
   =================================  ===============  ===============

The worst setup path of the first layout ran from a slice 0 copy key to
the address of bank B of slice 0 (+0.205 ns), and that of the last from the
age macro's capture flop to a partial score of slice 3 (+0.324 ns), against
B0's +0.519 ns. The narrower east region and the denser channels lengthen
those wires. The mutant survivors are B0's own, 0 and 1, answered as in
``tb/pending``.

4. Checks
=========

Every D0 check of ``make signoff`` passed on the last layout: the floorplan
check with its two fault cases (``d0-check-floorplan``,
``d0-check-floorplan-fault``), the pin table and feed points against their
generators with their faults, the outline of the integration notes, scan
shift through all 12 chains, the four-state reset check of the routed
netlist, and the equivalence of the routed netlist with B0's RTL.

The flow's final report, fed at D0's own crossings (``make flow-drop``),
gave 2.62% on VDD and 2.92% on VSS at its vectorless 52.6 mW, and 0.90% and
0.81% at the workload's 19.5 mW, equal to the sign-off's. The hand-off
views of D0 passed ``make views-compare-d0`` (12 rows within 2% or 20 ps of
the sign-off), and the power breakdown beside B0's (``make
d0-power-compare``) gives 19.520 mW against 19.676 mW, 0.157 mW less, most
of it in the clock tree cells (18,476 against 19,343 um2).

5. Not done
===========

The placement density stayed uniform, and the 16-row channel of the plan
was not routed. The tightest gcells still run over their adjusted capacity
with free tracks, and the east region's hot spot below the path queue
macro, present in A0 too, was left as it is.
