.. ====================================================================
.. 21_b0_power.rst : B0 power by class, unit and clock level
.. ====================================================================

==================================================
Run 21: B0 power by class, unit and clock level
==================================================

The sign-off's power check puts the routed B0 at 19.859 mW at the typical
corner, against 27.381 mW for A0 (run 16), from the pin activity of the same
workload. The clock network and the flops' clock pins together fall from
18.170 to 10.757 mW, and every other class stays within 0.08 mW of A0. This
run splits B0's figure as run 16 split A0's and sets the two side by side.

This record measures the second B0 layout, of run 22, and not the one that
was signed off. Runs 24 and 26 changed B0's clock trees; the split of the
final layout (19.676 mW, run 26, the same targets) is the one given in
``doc/integration.rst``, section 4.

1. Run
======

The layout measured is the B0 route in ``build/b0_r1``, which points at
``build/b0/sched``. Its DEF has the SHA-256 checksum ``407fc935...5ff7db``,
which the sign-off's input list names. The route was rebuilt in place on
2026-12-23, so this is the second B0 route. The power check of
``signoff/sched_b0.toml`` ran on it into ``build/signoff/b0_r1_power``. The
first route is given in section 7.

The targets below were run with 4 threads. They took 3 min 11 s for B0 and
3 min 11 s for A0::

   make b0-power-breakdown b0-power-breakdown-fault power-compare power-compare-fault \
       POWER_BUILD=build/b0_r1 POWER_SIGNOFF=build/signoff/b0_r1_power
   make power-breakdown power-breakdown-fault POWER_SIGNOFF=build/signoff/a0_power

``build/signoff/a0_power`` holds the A0 power check alone, on the release
build's DEF. A0's ``build/power/breakdown.txt`` is the same as that of run
16 line for line, with two tables added at its end, the clock gates by unit
and by name with their open rates. The B0 run printed::

   POWER INPUTS: build/b0_r1/final/sched.def and build/b0/src/design.json are the sign-off's
   ENABLES 20 enables over 252 named bits
   workload: 6002 points, 1893 records, 13 syncs, 13 swaps, at most 2 model states
   Activity set on 158487 pins, missing on 0
   Clock network: 1953 cells, 5500 sinks
   Clock pins alone on 5490 flops
   POWER PASS: 96032 instances in 8 classes, 0.0000% from the sign-off's total
   POWER ERROR: spare_000_slgcp_1_0: clock gate outside the clock network
   POWER ERROR: build/power_compare/fault/summary.tsv: the classes add up to 19.414 mW, not 19.859 mW

The breakdown is run 16's. Only the inputs and the names differ. The load
enables are counted on B0's RTL and bench (``build/b0/src/design.json``),
in the workload run with the sign-off's seed. The spare gates and the 72
RTL gates are clock gates, and the spare gates get a level of their own. The
tree builder's inverters carry its ``clkbuf_`` names and fall in its two
levels as A0's buffers did. Each gate's open rate is the transitions of its
gated clock pin over those of its clock pin, both taken from the sign-off's
activity file.

Three checks were added. A layout, RTL or bench whose checksum
differs from the sign-off's input list stops the breakdown. Before this
check existed, a run of the target on the rebuilt route against the first
route's sign-off left 13,229 pins without activity and stopped only at a
spare gate without activity. A workload line of the enable count that differs from the
sign-off's activity run also stops it, and it was seen to stop once with
``+seed=7`` (1903 records, 14 syncs). The side-by-side tables stop when a
summary's classes or units do not add up to its total.

2. Classes
==========

The power by class is given in the table below. The SRAMs, the flops' data
side and the logic hardly change. The flops' clock pins lose 4.159 mW and
the clock tree cells 3.529 mW, while the 127 new gates add 0.275 mW.

.. table:: Power by class, typical corner, workload (mW)

   ==============================  ======  ======  =========  =========  ======  ======  ======
   Class                           Cells   Cells   Area um2   Area um2   A0      B0      Change
                                   A0      B0      A0         B0
   ==============================  ======  ======  =========  =========  ======  ======  ======
   SRAM macros                     10      10      844,421    844,421    6.954   6.954   0.000
   Flops, clock pins               .       .       .          .          8.454   4.295   -4.159
   Flops, data side                5,485   5,490   348,421    348,789    0.980   0.981   +0.001
   Clock tree cells                1,389   1,780   40,935     26,556     9.545   6.016   -3.529
   Clock gates                     46      173     1,419      5,336      0.171   0.445   +0.275
   Data buffers and delay cells    5,297   4,995   41,122     39,449     0.430   0.395   -0.035
   Logic, inverters and ties       31,605  30,961  296,243    290,903    0.847   0.773   -0.074
   Fill, decap and antenna cells   50,787  52,623  487,520    504,626    0.000   0.000   0.000
   Total                           94,619  96,032  2,060,080  2,060,080  27.381  19.859  -7.522
   ==============================  ======  ======  =========  =========  ======  ======  ======

The clock now takes 10.757 mW, 54% of the block, where it took 18.170 mW
(66%) in A0. The SRAMs, at 6.954 mW, are the largest class after the tree
cells.

3. Units
========

The power by unit is given in the table below, with the clock's part
(flop clock pins, tree cells and gates) in the middle columns. Units are
given as in run 16.

.. table:: Power by unit (mW)

   ===================  ========  ========  ======  ======  ======
   Unit                 Clock A0  Clock B0  A0      B0      Change
   ===================  ========  ========  ======  ======  ======
   Slices 0 to 3        5.077     3.975     10.765  9.643   -1.122
   Planner              1.309     1.133     1.370   1.191   -0.179
   Age grid             1.174     0.978     4.322   4.101   -0.220
   Ingest               1.409     0.835     1.591   0.968   -0.623
   Path queue           0.824     0.260     0.874   0.289   -0.585
   Registers            1.717     0.492     1.765   0.538   -1.226
   APB bridge           0.208     0.029     0.209   0.029   -0.180
   Frame sequencer      0.414     0.168     0.443   0.203   -0.240
   Reset synchronizers  0.017     0.027     0.017   0.027   +0.010
   Spare cells          2.047     0.992     2.055   0.998   -1.057
   Clock tree, shared   3.973     1.870     3.973   1.870   -2.103
   ===================  ========  ========  ======  ======  ======

The units that the power patch gates (registers, path queue, ingest, frame
sequencer, APB bridge) lose 2.854 mW together, and the shared tree loses
2.103 mW. The slices, with one new gate each, the planner and the age grid lose
1.521 mW, most of it in the smaller tree cells below their gates. The spare cells keep 0.998 mW, of which
0.210 mW is the spare gates' clock pins and 0.781 mW is the 92 tree cells
that clock nothing but spare gates (54 cells and 0.853 mW in A0).

4. Clock network by level
=========================

The clock network by level is given in the table below.

.. table:: Clock network by level (mW)

   ====================================  =====  =====  ========  ========  ======  ======  ======
   Level                                 Cells  Cells  Area um2  Area um2  A0      B0      Change
                                         A0     B0     A0        B0
   ====================================  =====  =====  ========  ========  ======  ======  ======
   Trunk: root, hub, branches            4      4      181       181       0.168   0.172   +0.004
   Row, east row and gate row buffers    12     12     544       544       0.567   0.573   +0.006
   Register, gate and APB taps           25     25     590       624       0.607   0.658   +0.051
   SRAM clock drivers                    5      5      118       118       0.070   0.070   0.000
   Gate buffers                          46     70     668       1,283     0.076   0.124   +0.048
   Balance chains                        214    278    2,263     3,273     0.924   1.293   +0.368
   Tree builder, upper levels            289    455    10,602    6,978     3.344   1.534   -1.810
   Tree builder, leaf cells              794    931    25,970    13,554    3.788   1.592   -2.196
   Clock gates                           46     72     1,419     2,221     0.171   0.235   +0.064
   Spare clock gates                     .      101    .         3,115     .       0.210   +0.210
   Clock network                         1,435  1,953  42,354    31,892    9.716   6.462   -3.255
   Flop clock pins                       5,485  5,490  .         .         8.454   4.295   -4.159
   ====================================  =====  =====  ========  ========  ======  ======  ======

The tree builder's cells are 2x to 8x inverters in B0 and take 3.126 mW,
against 7.132 mW for A0's buffers, on 56% of the area. The balance
chains grow by 64 cells and 0.368 mW. Every chain cell lies ahead of the
gates and toggles on every edge, and the new gate branches of the register
file (33 cells, 0.165 mW), path queue (16) and ingest (8) take most of the
growth, although those gates open on 1.5%, 3.2% and 6.4% of the edges.

5. Clock gating and open rates
==============================

A flop is gated when a gate lies between it and the clock port. The share
of gated flops, the flop-weighted open rate of the gates, the mean load
rate of the ungated flops that have an enable, and the clock pin power of
both groups are given in the table below.

.. table:: Clock gating by unit (pins in mW)

   ===================  =====  =====  =====  =====  =====  =====  =======  =======  =======  =======
   Unit                 Gated  Gated  Gates  Open   Loads  Loads  Gated    Gated    Ungated  Ungated
                        A0     B0     B0     B0     A0     B0     pins A0  pins B0  pins A0  pins B0
   ===================  =====  =====  =====  =====  =====  =====  =======  =======  =======  =======
   Slice N (0 to 3)     96.3%  99.5%  9      0.126  0.083  .      0.473    0.481    0.134    0.021
   Planner              98.7%  98.6%  6      0.120  .      0.000  0.605    0.604    0.067    0.072
   Age grid             96.6%  96.6%  7      0.146  0.126  0.126  0.456    0.455    0.103    0.102
   Ingest               0%     54.0%  3      0.064  0.407  0.834  .        0.038    1.129    0.517
   Path queue           23.7%  89.6%  6      0.032  0.047  0.240  .        0.021    0.605    0.082
   Registers            0%     82.7%  11     0.015  0.085  0.571  .        0.014    1.283    0.208
   APB bridge           0%     86.2%  2      0.001  0.001  0.002  .        0.000    0.173    0.024
   Frame sequencer      0%     69.6%  1      0.072  0.002  0.002  .        0.019    0.397    0.115
   Reset synchronizers  0%     0%     .      .      .      .      .        .        0.017    0.017
   Spare cells          0%     100%   101    0.000  .      .      .        0.000    1.194    0.000
   Total                80.7%  95.5%  173    0.112  0.176  0.669  2.953    3.074    5.502    1.222
   ===================  =====  =====  =====  =====  =====  =====  =======  =======  =======  =======

The slice row gives one slice. The gates of A0 open on the same edges in
B0, most of them on the decision edges (0.120). A slice's mean falls from
0.127 to 0.126 with its new gate on the read-modify-write registers (0.083).
Each new gate opens on its A1 group's rate of run 18, for example
``u_frame.u_count_gate`` on 0.072, ``u_ingest.u_command_gate`` on 0.112 and
``u_regs.u_points_low_gate`` on 0.120. Nine of the 11 register file gates
open on fewer than 0.1% of the edges, mostly the 24 edges of the power-up
reset.

The 248 flops left ungated draw 1.222 mW at their clock pins. The ingest
queue's ``head`` and ``tail`` (92 bits, loading on 0.882 and 0.947 of the
edges) and the register file's ``underruns`` (0.839) stay on their
multiplexers, as run 18 decided, so the mean load rate of the ungated
flops rises to 0.669.

6. Savings against the plan
===========================

The plan's expected savings are set against this run in the table below.
Each measured figure is an attribution by class and unit, since the three
changes share the tree.

.. table:: Savings by change (mW)

   ============================================  ========  ========  =============================================
   Change                                        Expected  Measured  Measured as
   ============================================  ========  ========  =============================================
   Gates on the register groups and ingest       2.0       2.90      ungated non-spare flop pins -3.086, gated
   queue (run 18's estimate 2.88)                                    flop pins +0.121, RTL gates +0.064
   Spare gates                                   1.6       1.06      spare flop pins -1.194, spare gates +0.210,
                                                                     spare-only tree cells -0.072
   Tree builder cells sized, chains shortened    2.0       3.46      clock tree cells -3.529 less the spare-only
                                                                     cells
   Data buffers and logic                        .         0.11      data buffers -0.035, logic -0.074
   Total                                         5.5       7.52      sign-off total 27.381 to 19.859
   ============================================  ========  ========  =============================================

The spare gates save less than planned, because the leaf inverters that
drive them still clock on every edge. The tree change saves more than the
trial of run 19 (3.2 mW on A0's placement), although the balance chains
grow.

7. First B0 route
=================

A first B0 route was analysed with the same scripts before the rebuild,
against a power check of the same folder that listed a DEF with the
checksum ``765e0329...5a0d2c``. The power analysis and enable count were run
as separate targets, and the tables came from ``breakdown.py`` afterwards.
The checksum check did not exist yet, but every pin had activity and the
classes met the sign-off's total to 0.0000%.
That sign-off folder was overwritten by the second route's, so the figures
below cannot be rebuilt, and only the tables kept in
``build/power_b0_first`` remain.

.. table:: First and second B0 route (mW)

   ============================  ===========  ============
   Figure                        First route  Second route
   ============================  ===========  ============
   Sign-off total                20.175       19.859
   Clock tree cells              6.331        6.016
   Balance chains                381 cells,   278 cells,
                                 1.652        1.293
   Tree builder, both levels     3.092        3.126
   Spare clock gates             100          101
   ============================  ===========  ============

The balance chains alone are 0.36 mW lower on the second route, more than
the 0.32 mW between the totals.

8. Not measured
===============

The limits of run 16 apply: zero-delay activity without glitches, the
typical corner alone, the SRAMs not split, enable rates from the RTL as
Yosys elaborates it, and units of unnamed cells by attribution. The
flops' clock pins follow the sign-off's reading of their conditional tables,
which overstated them by up to 3.7 mW on A0 (run 16, section 7). The
amount on B0 was not measured. The final B0 layout was not analysed. The savings of
section 6 are not separated by a layout with one change at a time.
