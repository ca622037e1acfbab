.. ====================================================================
.. 16_power_breakdown.rst : A0 power by class, unit and clock level
.. ====================================================================

==================================================
Run 16: A0 power by class, unit and clock level
==================================================

The sign-off's power check puts the routed A0 at 27.381 mW at the typical
corner, from the pin activity of the testbench's sustained workload. The
integration notes gave 9.7 mW of it to the clock network, while the cells of
the same table summed by name gave about 9.4 mW to flops and 7.1 mW to clock
buffers. This run splits the same figure by cell class, by unit and by level
of the clock tree, and measures clock gating and the load enables of the
ungated flops. The design is unchanged.

1. Run
======

``make power-breakdown`` (``mk/power.mk``) was run on 2026-12-23 with
``POWER_BUILD`` pointing at the build of ``make signoff`` in a clean checkout
of release 1.0 (the layout of run 10, whose DEF the sign-off's input list
names with the same checksum), and ``POWER_SIGNOFF`` at the A0 sign-off folder
of that same run. The tables went to ``build/power``. Together with ``make
power-breakdown-fault``, which shows that the tables stop at an
unclassifiable cell, it took 2 min 28 s with 4 threads::

   workload: 6002 points, 1893 records, 13 syncs, 13 swaps, at most 2 model states
   Activity set on 160330 pins, missing on 0
   Clock network: 1435 cells, 5495 sinks
   Clock pins alone on 5485 flops
   POWER PASS: 94619 instances in 8 classes, 0.0000% from the sign-off's total
   POWER ERROR: g_slice[0].u_slice.u_bank_a.u_capture_gate.u_cell: cell sg13g2_sighold can't be classified
   the power breakdown stopped at the unclassifiable cell

The power analysis (``scripts/power/breakdown.tcl``) reads the routed DEF,
the typical cell Liberty, the sign-off's two SRAM views and typical SPEF, its
port loads and driving cells, and sets the activity of every pin from the
sign-off's activity file. Each instance's power then equals the sign-off's
table, and the instances sum to 27.3813 mW against its 27.3813 mW. A second
pass sets every pin of each flop except its clock pin to no transitions,
with its duty kept, and the internal power left is the flop's clock pin.
The tool gives no internal power per pin. Every instance falls in exactly one
class and one unit, or ``scripts/power/breakdown.py`` stops, and the class
sums must meet the sign-off's total within 0.1%. A missing input also stops
the target.

The analysis runs in OpenROAD. In the layout tool the same script gave
23.372 mW, 14.6% short, all of it in the flops and clock gates, and the
0.1% check failed. Section 6 gives the cause.

2. Classes
==========

The power by class is given in the table below. The flops' clock pins are
split from their data side by the second pass. Leakage is shown as a
column, and is 0.011 mW in all.

.. table:: Power by class, typical corner, workload (mW)

   ==============================  ======  =========  ========  =========  =======  =======  =====
   Class                           Cells   Area um2   Internal  Switching  Leakage  Total    Share
   ==============================  ======  =========  ========  =========  =======  =======  =====
   SRAM macros                     10      844,421    6.910     0.042      0.002    6.954    25.4%
   Flops, clock pins               .       .          8.454     0.000      0.000    8.454    30.9%
   Flops, data side                5,485   348,421    0.814     0.162      0.004    0.980    3.6%
   Clock tree cells                1,389   40,935     4.747     4.797      0.001    9.545    34.9%
   Clock gates                     46      1,419      0.164     0.006      0.000    0.171    0.6%
   Data buffers and delay cells    5,297   41,122     0.083     0.346      0.001    0.430    1.6%
   Logic, inverters and ties       31,605  296,243    0.166     0.678      0.004    0.847    3.1%
   Fill, decap and antenna cells   50,787  487,520    0.000     0.000      0.000    0.000    0.0%
   Total                           94,619  2,060,080  21.339    6.031      0.011    27.381   100%
   ==============================  ======  =========  ========  =========  =======  =======  =====

Data buffers are every buffer and delay cell outside the clock network,
repair and hold buffers among them. Switching power is booked to the cell
that drives the net, so the clock tree cells' 4.797 mW includes charging the
clock pins of the flops and SRAMs.

3. Reconciliation of the clock figure
=====================================

The 9.7 mW of the integration notes is the sign-off's clock group
(``clock_power_mw`` = 9.716), which holds every cell whose output carries a
clock: the 1,389 clock tree cells and the 46 clock gates, the same 1,435
cells that this run traces from the clock ports. The split by name put the
tree builder's ``clkbuf_*`` cells under clock buffers and the designed
tree's own ``clock_*`` buffers under other buffers, together with the data
buffers. The sign-off's sequential group (9.434 mW) is the flops, most of it
their clock pins. The figures are reconciled in the table below.

.. table:: Clock power reconciled (mW)

   ================================================  ======
   Item                                              Power
   ================================================  ======
   Tree builder cells (``clkbuf_*``)                 7.132
   Designed tree cells (``clock_*``)                 2.413
   Clock gates                                       0.171
   Clock network, sign-off clock group               9.716
   Flops, clock pins                                 8.454
   Clock in all                                      18.170
   Flops, data side                                  0.980
   Flops, sign-off sequential group                  9.434
   ================================================  ======

The clock therefore takes 18.2 mW, two thirds of the block's power, where the
integration notes gave 9.7 mW. The other buffers of the split by name were
2.413 mW of designed tree cells and 0.430 mW of data buffers.

4. Units
========

Cells named by the hierarchy (``g_slice[N].u_slice``, ``u_planner``,
``u_age``, ``u_ingest``, ``u_pathq``, ``u_regs``, ``u_bridge``, ``u_frame``,
``u_core_reset``, ``u_apb_reset``) and spare cells (``spare_*``) belong to
their unit by name. A clock tree cell belongs to a unit when every flop and
SRAM clocked below it does, and to the shared clock tree otherwise. The
other cells carry no hierarchy, since the block is synthesized flat (27,845
logic cells, 5,188 repair and synthesis buffers). Each is given the unit that
most of its nearest named loads belong to, found breadth first through
unnamed cells, and the 109 buffers that reach no named load take that of
their nearest named drivers. Fill, decap and antenna cells form a row of
their own. The power by unit is given in the table below, with the clock's
part (flop clock pins, clock tree cells and gates) in the last column.

.. table:: Power by unit (mW)

   =============================  ======  =====  ========  =========  =========  =======  =====  ======  =====
   Unit                           Cells   SRAM   Flop clk  Flop data  Clk cells  Buffers  Logic  Total   Clock
   =============================  ======  =====  ========  =========  =========  =======  =====  ======  =====
   Slices 0 to 3                  27,315  4.356  2.427     0.644      2.652      0.193    0.493  10.765  5.077
   Planner                        6,967   .      0.671     0.034      0.638      0.016    0.011  1.370   1.309
   Age grid                       3,202   2.597  0.559     0.159      0.614      0.153    0.239  4.322   1.174
   Ingest                         1,542   .      1.129     0.079      0.280      0.042    0.060  1.591   1.409
   Path queue                     914     .      0.605     0.009      0.219      0.011    0.030  0.874   0.824
   Registers                      1,092   .      1.283     0.031      0.435      0.005    0.011  1.765   1.717
   APB bridge                     373     .      0.173     0.000      0.035      0.000    0.000  0.209   0.208
   Frame sequencer                168     .      0.397     0.019      0.018      0.007    0.002  0.443   0.414
   Reset synchronizers            16      .      0.017     0.000      0.000      0.000    0.000  0.017   0.017
   Spare cells                    2,028   .      1.194     0.005      0.853      0.003    0.000  2.055   2.047
   Clock tree, shared             215     .      .         .          3.973      .        .      3.973   3.973
   Fill, decap, antenna           50,787  .      .         .          .          .        .      0.000   .
   =============================  ======  =====  ========  =========  =========  =======  =====  ======  =====

The four slices differ by at most 0.036 mW (2.674 to 2.710 mW each). The
200 spare flops draw 1.194 mW at their clock pins, because they sit on
ungated clock leaves, and 54 clock cells serve spare flops alone (25 leaf
buffers, 3 register taps and the east row buffer of row 3), so the spares
take 2.055 mW, 7.5% of the block. The shared clock tree holds the trunk, the
rows, the taps that serve several units and their balance chains.

5. Clock network by level
=========================

The clock cells are classified by the names that ``flow/clock_tree.tcl``
gives them, and the tree builder's cells below each tap and gate buffer by
its ``clkbuf_`` and ``clkbuf_leaf_`` prefixes. The levels are given in the
table below.

.. table:: Clock network by level (mW)

   ====================================  =====  ========  ========  =========  ======
   Level                                 Cells  Area um2  Internal  Switching  Total
   ====================================  =====  ========  ========  =========  ======
   Trunk: root, hub, branches            4      181       0.083     0.086      0.168
   Row, east row and gate row buffers    12     544       0.249     0.317      0.567
   Register, gate and APB taps           25     590       0.256     0.351      0.607
   SRAM clock drivers                    5      118       0.051     0.019      0.070
   Gate buffers                          46     668       0.032     0.044      0.076
   Balance chains                        214    2,263     0.715     0.209      0.924
   Tree builder, upper levels            289    10,602    1.253     2.091      3.344
   Tree builder, leaf buffers            794    25,970    2.107     1.680      3.788
   Clock gates                           46     1,419     0.164     0.006      0.171
   Clock network                         1,435  42,354    4.911     4.803      9.716
   ====================================  =====  ========  ========  =========  ======

The 46 gate buffers and the tree below them run only on enabled cycles and
take 2.371 mW with 855 cells, while the tree cells that toggle every cycle
take 7.175 mW. The balance chains cost 0.924 mW, about a tenth of the
network.

6. Clock gating and load enables
================================

A flop is gated when a clock gate lies between it and the clock port. For
the flops outside the gates, synthesis names those with a recirculating load
enable ``$_DFFE_...``. The enable is merged into the flop's input logic in
the netlist, so the activity file holds no enable net. The enables were
therefore measured on the RTL: Yosys elaborates the RTL of ``design.json``
(``read_slang``, ``proc``, ``flatten``, ``opt_dff``), every register with an
enable gets that enable and its clock brought out to a counting copy of the
design, and the testbench's workload test runs on that copy in Verilator with
seed 1, as the sign-off's activity run does (``scripts/power/enables.py``).
The stimulus is the activity's own: 6002 points, 1893 records and 13 syncs
over 50,047 core cycles. A synthesis enable bit is joined to the Yosys
register bit of the same name. The coverage and the mean share of its
clock's edges on which an ungated enable flop loads are given in the table
below, by unit, with the clock pin power of the gated and ungated flops.

.. table:: Clock gating and load enables

   ===================  =====  =====  ======  =======  ======  =====  ==========  ============
   Unit                 Flops  Gated  Gated   Ungated  Enable  Loads  Pins gated  Pins ungated
                                                                      (mW)        (mW)
   ===================  =====  =====  ======  =======  ======  =====  ==========  ============
   Slices 0 to 3        3,004  2,892  96.3%   112      96      0.083  1.891       0.535
   Planner              919    907    98.7%   12       0       .      0.605       0.067
   Age grid             614    593    96.6%   21       20      0.126  0.456       0.103
   Ingest               237    0      0%      237      231     0.407  .           1.129
   Path queue           135    32     23.7%   103      91      0.047  .           0.605
   Registers            223    0      0%      223      212     0.085  .           1.283
   APB bridge           80     0      0%      80       71      0.001  .           0.173
   Frame sequencer      69     0      0%      69       9       0.002  .           0.397
   Reset synchronizers  4      0      0%      4        0       .      .           0.017
   Spare cells          200    0      0%      200      0       .      .           1.194
   Total                5,485  4,424  80.7%   1,061    730     0.176  2.953       5.502
   ===================  =====  =====  ======  =======  ======  =====  ==========  ============

Four fifths of the flops are gated, yet the 1,061 ungated flops draw 5.502 of
the 8.454 mW at the flops' clock pins. Of these, 730 hold an enable. Many
load once a decision: the age grid's aging and clear addresses, the path
queue's output point and the point counters load on 0.1199 of the core
edges, which is 6002 decisions in 50,047 cycles. The slices' read-modify-write
registers load on 0.083, the configuration registers and the APB bridge
almost never, and the ingest queue pointers ``head`` and ``tail`` (92 bits)
on 0.88 and 0.95, which lifts the ingest's mean to 0.407. The path queue's
write and read addresses and its fill count never load, because the mirror
drive takes every point as it comes and the queue passes each point by its
memory. The frame sequencer's 8-bit ``count`` has an enable in synthesis
that Yosys leaves in the input logic, so its activity is not measured. The
APB bridge's share counts ``clk_apb`` edges.

7. Layout tool and sign-off
===========================

The layout tool and OpenROAD agree on every cell but the flops and the clock
gates. The clock pin of ``sg13g2_sdfrbpq_1`` has six internal power tables
with a state condition and one without. The layout tool uses the one
without for the states that no condition covers. OpenROAD adds it in full
to the others, each weighted by its state's probability, so a flop whose
input equals its output about half the time counts 1.5 times the clock pin
energy per edge (``u_regs.underruns[6]``: 4.569 against 3.042 uW at the
clock pin). Read the first way, the flops' clock pins take 4.745 mW and the
block 23.372 mW. The sign-off's figure is the one that this run reconciles,
but the flops' clock pins may be overstated by up to 3.7 mW
(``tools/logs/power_breakdown.log``).

8. Not measured
===============

The activity comes from a zero-delay simulation, so glitches are not
counted. Only the typical corner and the sign-off's workload were analyzed,
and only A0, whose total A1 exceeds by 0.004 mW in its own sign-off. The
SRAMs' power was not split between clock, read and write. The enable shares
come from the RTL elaborated by Yosys, not from the synthesized netlist, and
eight flops of the frame sequencer stay unmeasured. A flop's clock pin power
was separated by a second analysis, since no per-pin internal power is
reported. Units of the unnamed cells follow the nearest-load rule and are an
attribution, not a measurement.
