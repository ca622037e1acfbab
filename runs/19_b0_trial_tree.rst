.. ====================================================================
.. 19_b0_trial_tree.rst : B0 clock tree on A0's and B0's placements
.. ====================================================================

=========================================================
Run 19: B0 clock tree on A0's and B0's placements
=========================================================

The B0 tree keeps A0's trunk, rows, taps, gate buffers and balance chains
(``flow/clock_tree.tcl``), and changes only what the tree builder builds
below the taps and gate buffers and how the branches are balanced. Every
B0 change is switched on by a variable that only ``flow/config_b0.mk``
sets, and A0's clock tree stage gives the same database as before, byte
for byte.

On A0's placement the B0 settings take the clock tree cells (clock gates
apart) from 40,935 to 22,832 um2 and their workload power from 10.04 to
6.87 mW, with the flop skew at 0.060 ns and insertion at 2.004 to 2.064 ns.
The area target of 21,000 um2 is not met.

On B0's own placement, with the spare gates' enables on ``scan_en``, the
same settings gave flops at 2.460 to 2.552 ns. Moving the latest gated
branches up their gate taps' trees (section 5) brought every flop, the
spare flops included, to 2.164 to 2.231 ns (skew 0.067 ns) and the tree
cells to 26,219 um2. Chains that end at the latest branch, with delay
cells for their bulk (section 6), bring the flops to 2.052 to 2.134 ns
(skew 0.083 ns), the tree cells to 25,038 um2 and their power from 6.66
to 6.15 mW. Insertion now meets its limit of 2.2 ns. The area is still
4,038 um2 over its target of 21,000 um2.

1. Runs
=======

Each trial copied ``3_place.odb`` and ``3_place.sdc`` of the release build
of A0 (``build/sched``) into a folder of its own under ``build/b0_tree`` and
ran the flow's ``do-cts`` target there with 8 threads, with
``DESIGN_CONFIG`` at ``flow/config_b0.mk`` (or ``flow/config.mk`` with the
B0 variables on the command line) and the layout tool of
``tools/tools.mk``. The tree builder's skew bound and slew aim were given
at 0.03 and 0.15 ns through ``CTS_TREE_LIMITS``, which that make include
builds. A stage took about 20 s. The same harness with
``flow/config.mk`` gave a database with the same checksum as A0's own
``4_1_cts.odb``, before and after the script changes.

Every trial was measured in three ways:

- Clock cells by level, from the names that the script gives and the tree
  builder's leaf and upper-level prefixes, walking the network from
  ``clk_core`` and ``clk_apb``.
- Insertion and skew on the flops from ``scripts/clock_report.tcl`` (slow
  corner, placement parasitics, no derates).
- Workload power at the typical corner in OpenROAD, from the DEF of the
  stage with placement parasitics, the sign-off's port conditions and SRAM
  power views, and the pin activity of A0's sign-off. Pins of new clock
  cells take the activity of the nearest clock gate above them, or of the
  clock port. On A0's own tree this rule gives the same figures as the
  activity file, and 10.04 mW for the tree cells where the sign-off's
  extracted parasitics gave 9.55 mW (run 16). Every power figure here is
  therefore an estimate with placement parasitics.

2. Cause and fix
================

Run 16 showed that the gated trees hold most of the area while the ungated
trees take most of the power. On A0's tree the trees below the 46 gates
hold 28,820 um2 and draw 2.38 mW, because they clock only on enabled
cycles. The trees below the register and gate taps hold 7,430 um2 and draw
5.01 mW, because they clock on every edge.

The leaf cells were large because of the script, not the skew bound. The
gated trees are built first, and the second call of the tree builder, which
builds the tap trees through the gates, resized every cell below the gates
to the largest sizes. With A0's settings the first call left 497 8x and
146 16x inverters among the gated trees' cells, and A0's tree has 586 16x
inverters among its 605 gated leaves. ``SCHED_KEEP_GATED_TREES`` holds the
gated trees as built before the tap trees are built. That alone took the
core clock's leaves from 25,770 to 16,085 um2.

The tree builder's cell list (``CTS_BUF_LIST``) is limited to inverters of
the 2x to 8x sizes. In the typical library an 8x inverter draws about 0.29
times the internal power of an 8x buffer for the same drive, and the 16x
sizes were only picked to drive other 16x cells. The slew aim at the
registers is raised to 0.15 ns at the slow corner, against the tree
builder's own aim of 84 ps, which let it put more leaves on 4x inverters
(the worst register slew is then 0.102 ns at the slow corner, where the
sign-off allows 0.15 ns at typical).

The skew bound stays at 0.03 ns. The trees' own spread was at most 0.045 ns
on A0's tree and 0.028 ns in the trials, while the middles of the branches
lay 0.07 to 0.09 ns apart after the chains. The balance, not the trees,
takes most of the 0.1 ns budget, so the bound has no room to grow. A bound
of 0.06 ns saved 94 upper-level cells but made the latest gated branch later
and added 80 chain stages, for 0.18 mW more in all.

The chains of one or two stages trim only a few tens of picoseconds, which
left branches up to 0.09 ns early. ``SCHED_BALANCE_DRIVERS`` now sizes each
branch's tap or gate buffer after the chains, from the 1x to the 16x
buffer, to the size that brings the branch nearest a common arrival. The
script's balance log shows the effect::

   Balance round 3: branches at 2.061 to 2.154 ns against 2.134
   Balance drivers aim at 2.134 ns, 0.049 ns apart as measured
   Balance final: branches at 2.107 to 2.163 ns against 2.134

3. Results
==========

The clock network of A0's tree and of the B0 trial on the same placement is
given by level in the table below. The APB tree is counted in the tree
builder's rows. Power is the workload's at the typical corner.

.. table:: Clock network by level on A0's placement

   ====================================  =====  ========  ======  =====  ========  ======
   Level                                 A0     A0        A0      B0     B0        B0
                                         cells  um2       mW      cells  um2       mW
   ====================================  =====  ========  ======  =====  ========  ======
   Trunk: root, hub, branches            4      181       0.193   4      181       0.193
   Row, east row and gate row buffers    12     544       0.678   12     544       0.678
   Register, gate and APB taps           25     590       0.628   25     655       0.574
   SRAM clock drivers                    5      118       0.074   5      118       0.074
   Gate buffers                          46     668       0.078   46     771       0.090
   Balance chains                        214    2,263     0.930   185    1,994     0.830
   Tree builder, upper levels            289    10,602    3.423   401    6,231     1.940
   Tree builder, leaves                  794    25,970    4.038   833    12,338    2.494
   Clock tree cells                      1,389  40,935    10.042  1,511  22,832    6.873
   Clock gates                           46     1,419     0.171   46     1,419     0.173
   Flops, clock pins                     .      .         8.451   .      .         8.407
   ====================================  =====  ========  ======  =====  ========  ======

The timing of the two trees is compared in the table below. Hold is the
flow's repair after the tree, with its margin of 0.1 ns.

.. table:: Timing of the trees on A0's placement

   ==================================  ===================  ===================
   Figure                              A0                   B0 trial
   ==================================  ===================  ===================
   Flop insertion, min / max           2.040 / 2.140 ns     2.004 / 2.064 ns
   Flop skew                           0.100 ns             0.060 ns
   SRAM arrival                        1.615 to 1.636 ns    1.546 to 1.580 ns
   Clock gates' arrival                1.310 to 1.644 ns    1.248 to 1.591 ns
   Worst hold before repair            -0.108 ns            -0.092 ns
   Hold buffers                        249                  256
   Worst setup after repair            +0.687 ns            +0.770 ns
   ==================================  ===================  ===================

The steps and the settings that were tried and dropped are given in the
table below, each on A0's placement unless noted.

.. table:: Trials (tree cells without gates, power of the tree cells)

   ===================================================  ========  =====  =====  ============
   Settings                                             Area um2  mW     Skew   Insertion ns
   ===================================================  ========  =====  =====  ============
   A0                                                   40,935    10.04  0.100  2.040-2.140
   Gated trees held                                     30,202    9.23   0.094  1.928-2.022
   and inverters 2x to 8x                               26,675    7.69   0.083  1.983-2.066
   and slew aim 0.15 ns                                 22,664    6.83   0.083  1.983-2.066
   and tap and gate buffers sized (B0)                  22,832    6.87   0.060  2.004-2.064
   Dropped: buffers 2x to 16x with 4x leaves            33,046    9.74   0.093  2.253-2.346
   Dropped: inverters, slew aim 0.12, skew bound 0.06   23,870    7.27   0.067  2.064-2.131
   Dropped: 4x inverter leaves, chains to latest        21,336    6.73   0.101  1.870-1.970
   Dropped: chains to the latest branch                 22,292    6.61   0.085  1.882-1.967
   ===================================================  ========  =====  =====  ============

Chains that end at the latest branch, without the stage that A0 adds, saved
63 chain cells and 0.26 mW on A0's placement, but gave a skew of 0.114 ns on
the B0 trial placement of section 4, so the stage stays.

4. B0 gates
===========

B0 adds up to 60 RTL gates and a spare gate for each spare cluster. The B0
path of ``flow/clock_tree.tcl`` handles them as follows:

- A gate with two clock pins or fewer below it (``SCHED_LEAF_GATE_LOADS``),
  which is every spare gate, is a sink of its register tap. It gets no gate
  buffer, no move and no chain.
- Gates of the APB clock are left to the APB tree.
- A gate tap drives up to 64 gates (``SCHED_GATE_TAP_LIMIT``) through the
  tree builder, where A0 stops at 8.
- A branch that clocks no register in the functional mode gets no chain.

The path was tried on a B0 trial placement of the layout flow, with A1's
netlist, 46 RTL gates and 100 spare clusters (98 on ``clk_core``, 2 on
``clk_apb``), copied into ``build/b0_tree``. No gate tap held more than 7
gates, so the tree below a gate tap was not tried. The stage passed with
3 register taps that clock only spare flops. The figures are given in the
table below.

.. table:: B0 trial placement with spare gates

   ==================================  =======================================
   Figure                              B0 settings
   ==================================  =======================================
   Clock tree cells, gates apart       1,598 cells, 22,959 um2
   Spare gates                         100, 3,084 um2
   Flop insertion, functional mode     2.103 to 2.186 ns
   Flop skew, functional mode          0.082 ns (5,206 flops)
   Spare flops, shift mode             1.46 to 2.27 ns (196 on ``clk_core``)
   Hold buffers                        285
   ==================================  =======================================

The spare gates' enables are tied low, so the timer sees no clock at the
200 spare flops in the functional mode. ``scripts/clock_report.tcl`` then
stops with FLW 60 at the first spare flop, and the figures above come from
a copy that leaves out the pins without an arrival. With ``scan_mode`` held
high the spare flops arrive from 1.46 to 2.27 ns, since the tree builder
hangs each spare gate at whatever level it meets and the gate adds 0.14
to 0.18 ns. The spare flops are then outside the skew budget in the shift
mode.

The tie has since been replaced by ``scan_en``, which the functional
constraints leave free, so the timer clocks the spare flops in both modes
and the clock report counts them with the other flops (section 5).

5. B0 placement
===============

The stage was run on ``3_place.odb`` and ``3_place.sdc`` of B0's own
layout flow (``build/b0/sched``), copied into ``build/b0_tree``, with
``flow/config_b0.mk``, 8 threads and the tree limits that
``mk/b0_layout.mk`` now passes (skew bound 0.03 ns, slew aim 0.15 ns).
This placement holds B0's netlist with 70 RTL gates on ``clk_core`` and 2
on ``clk_apb``, and 100 spare gates (99 and 1). Insertion and skew come
from ``scripts/clock_report.tcl``. The spare flops were split out with the
same timer settings in a copy of that script.

With the settings of section 3 the spare flops were not the problem. The
tree builder hangs each spare gate about one gate delay ahead of the
flops around it, and the spare flops arrived at 2.471 to 2.552 ns
against 2.460 to 2.534 ns for the other flops. Insertion was. The balance
log shows why::

   Balance round 1 u_ingest.u_box_gate.u_cell        34 sinks at  2.512 ns, 1 stage(s) added
   Balance round 1 clock_tap_channel_310869          16 sinks at  1.495 ns, 11 stage(s) added
   Balance round 1: branches at 1.495 to 2.512 ns against 2.612

The registers of the ingest, frame counter and slice 1 capture gates
spread over up to 900 um, and their gates hung up to five levels down the
trees below their gate taps. Those branches arrived up to 0.6 ns after
the rest, so every other branch got up to 11 chain stages and the flops
landed past 2.5 ns. ``SCHED_ADVANCE_GATES`` now moves each gated branch
that arrives after every register tap and SRAM driver up its gate tap's
tree, to the net of the gate's polarity that brings it nearest the latest
of those, latest branch first and in two passes. Tree cells left without
a load are removed. On B0's placement it made 46 moves and removed 52
cells::

   Advance: 46 moves of gated branches against 1.841 ns, 52 tree cells removed
   Balance round 1: branches at 1.495 to 2.197 ns against 2.297
   Balance final: branches at 2.280 to 2.340 ns against 2.297

The balance log measures with the constraints' 5% derate, and the clock
report without it. The gate taps ``east_0_3`` (14 gates) and ``east_2_3``
(11 gates) were built by the tree builder below their taps without error.

The tree on B0's placement is compared before and after the change in
the table below.

.. table:: Clock tree timing on B0's placement

   ==================================  ===================  ===================
   Figure                              Before               After
   ==================================  ===================  ===================
   Flop insertion, all flops           2.460 to 2.552 ns    2.164 to 2.231 ns
   Flop skew, all flops (5,404)        0.093 ns             0.067 ns
   Spare flops (198)                   2.471 to 2.552 ns    2.172 to 2.231 ns
   Other flops (5,206)                 2.460 to 2.534 ns    2.164 to 2.229 ns
   Spare gate insertion                0.167 to 0.226 ns    0.167 to 0.214 ns
   SRAM arrival                        2.008 to 2.032 ns    1.717 to 1.726 ns
   APB flops, spare flops included     1.264 to 1.313 ns    1.263 to 1.312 ns
   Hold buffers (margin 0.1 ns)        536                  393
   Worst setup after repair            +0.599 ns            +0.659 ns
   ==================================  ===================  ===================

The core clock's tree cells are given by level in the table below, with
the gates (5,212 um2, 0.44 mW) apart. Power is the estimate of section 1
(typical corner, placement parasitics). The activity is A0's sign-off
activity where the pin names match. The 26 new gates take their enable
rate from B0's workload run (``build/b0/measure/b0/groups.tsv``), and the
spare gates are taken as shut, because ``scan_en`` is low in operation.

.. table:: Core clock tree cells on B0's placement

   ============================  ======  ========  ======  =====  ========  ======
   Level                         Before  Before    Before  After  After     After
                                 cells   um2       mW      cells  um2       mW
   ============================  ======  ========  ======  =====  ========  ======
   Trunk                         4       181       0.209   4      181       0.209
   Row buffers                   12      544       0.687   12     544       0.686
   Taps                          23      651       0.650   23     608       0.721
   SRAM clock drivers            5       118       0.073   5      118       0.073
   Gate buffers                  70      1,196     0.079   70     1,152     0.077
   Balance chains                569     5,711     2.274   381    4,072     1.659
   Upper levels, gated           325     5,128     0.767   325    5,128     0.767
   Upper levels, taps            107     1,216     1.021   80     911       0.795
   Leaves, gated                 764     12,004    0.819   764    12,004    0.818
   Leaves, taps                  167     1,822     1.035   142    1,502     0.850
   Clock tree cells              2,046   28,570    7.614   1,806  26,219    6.655
   ============================  ======  ========  ======  =====  ========  ======

The area target of 21,000 um2 is not met on B0's placement. The trees
below the 70 gates hold 18,284 um2 with their gate buffers, against
15,521 um2 below A0's 46 gates in the trial of section 3, and the chains hold
4,072 um2 because the register taps arrive from 1.495 ns while the latest
gated branch arrives at 2.197 ns. Leaves of the 4x size alone, which gave
21,336 um2 and a skew of 0.101 ns on A0's placement, were not tried on
B0's placement.

The A0 path was run again on A0's placement with ``flow/config.mk`` after
the change, and its ``4_1_cts.odb`` has the SHA-1 of the release build's
(5b4007cb1560c370c3fa4e5047cac4f49027c103).

6. Chains on B0's placement
===========================

After section 5 the register taps arrived from 1.495 ns and the latest
gated branch at 2.197 ns (balance log, with the 5% derate). The target
lay one stage after the latest branch, so the 12 register taps got five
to eight chain stages and the gates one to seven. The chains held 381
cells and 1.66 mW, and every flop carried the extra stage.

Two settings of ``flow/config_b0.mk`` change the B0 balance:

- ``SCHED_BALANCE_MARGIN = 0.0`` puts the target at the latest branch.
  The latest branches get no chain, and the tap and gate buffer sizing of
  section 2 trims them instead. Section 3 had dropped this for a skew of
  0.114 ns on the trial placement. With the sizing and the moves of
  section 5 it gives 0.083 ns on B0's placement.
- ``SCHED_COARSE_DELAY`` starts each register tap's and gate's chain with
  as many delay cells (``sg13g2_dlygate4sd2_1``, 14.5 um2) as fit below
  its first buffer stage. Buffers carry the rest, so the trim of
  section 2 still works. The cell was measured at 0.31 ns in the balance
  log and is entered as 0.33 ns, so that a chain does not pass the
  target. SRAM drivers keep buffer chains, because with a delay cell
  their one or two buffer stages could not trim it and the SRAM arrivals
  spread over 0.053 ns instead of 0.008 ns.

The balance log of the final run shows the new target::

   Balance round 1: branches at 1.495 to 2.197 ns against 2.197
   Balance drivers aim at 2.197 ns, 0.079 ns apart as measured
   Balance final: branches at 2.157 to 2.238 ns against 2.197

Each trial was run as in section 5, and its flop skew was also measured
at the fast corner with a copy of ``scripts/clock_report.tcl`` that reads
the fast libraries. The trials are given in the table below, with the
tree cells (gates apart) and their power estimate. Rows 2 to 4 add up.
Rows 5 and 6 start from row 4 without the moves of row 2, and row 7 is
the final setting.

.. table:: Balance trials on B0's placement

   ========================================  ========  ====  ===========  =====  =====
   Settings                                  Area um2  mW    Insertion    Skew   Fast
                                                             ns           ns     ns
   ========================================  ========  ====  ===========  =====  =====
   1 Section 5                               26,219    6.66  2.164-2.231  0.067  0.097
   2 Late gates moved to gate row buffers    25,821    6.51  2.113-2.175  0.061  0.121
   3 and target 0.05 ns after latest         25,515    6.31  2.069-2.137  0.067  0.127
   4 and delay cells                         25,011    6.11  2.057-2.135  0.078  0.128
   5 Row 4, target 0.03 ns after latest      25,169    .     2.078-2.162  0.084  0.095
   6 Row 4, target at latest                 24,956    6.11  2.052-2.135  0.083  0.108
   7 Row 6, SRAM drivers on buffers (B0)     25,038    6.15  2.052-2.134  0.083  0.108
   ========================================  ========  ====  ===========  =====  =====

Moving the latest gates past their gate taps (row 2) hung
``u_ingest.u_command_gate``, ``u_frame.u_count_gate`` and 11 other gates
on the gate row buffers, the command gate 940 um from its buffer. The
long wires gain less than the cells at the fast corner, which left the
ingest flops latest there and the fast skew at 0.121 to 0.128 ns. Within 400 um of
the buffer only 7 moves remained, and the flops came to 2.124 to
2.195 ns. Within 250 um none remained, so the move was dropped. The
latest branch is therefore still the command gate, whose 48 registers
lie along the west edge over 1,000 um, 0.73 ns below its gate.

The settings that were tried and dropped are given in the table below.
Each was run on row 3, except the split, which was run on row 4 without
the moves of row 2.

.. table:: Dropped trials on B0's placement

   =============================================  ========  ====  ===========  =====
   Settings                                       Area um2  mW    Insertion    Skew
                                                                  ns           ns
   =============================================  ========  ====  ===========  =====
   4x inverter leaves in every tree               23,993    6.52  2.104-2.172  0.068
   4x inverter leaves in the gated trees only     24,308    .     2.074-2.243  0.169
   Slew aim 0.2 ns                                23,458    .     1.994-2.134  0.140
   Cluster span of 100 um                         27,088    .     2.169-2.275  0.105
   Delay cell ``sg13g2_dlygate4sd1_1``            24,987    .     2.076-2.172  0.096
   Gates over 1,000 um split at the gate buffer   27,754    .     2.176-2.376  0.200
   =============================================  ========  ====  ===========  =====

The 4x leaves saved 3,200 um2 in the gated trees, but the tap trees,
which are built through the gates, grew by 1,100 um2 and 0.6 mW, so the
tree cells drew more than with row 3. Given to the gated trees alone, the
4x leaves made the tap trees hang the spare gates later, and the spare
flops arrived up to 2.243 ns. A cluster size of 12, and a skew bound of
0.045 or 0.06 ns for the gated trees alone, gave the same trees as
without them, because the fanout limit holds the leaves to 8 pins.
Split at the gate buffer, the 9 widest gates got later rather than
earlier.

The area that remains lies in the gated trees. The 70 gates' trees hold
1,159 cells and 18,284 um2 with their gate buffers, as in section 5. Per
register, the 25 gates with 33 registers or fewer need 4.79 um2, the 16
gates whose registers span more than 800 um need 3.97 um2 and the other
29 gates need 3.30 um2. At the last rate the trees would hold about
1,900 um2 less. The 26 gates that B0 added clock 24 registers each on
average, and each gets its own partly filled leaves and root levels.

The tree on B0's placement is compared before and after the change in
the table below.

.. table:: Clock tree on B0's placement, third round

   ==================================  =====================  =====================
   Figure                              Before (section 5)     After
   ==================================  =====================  =====================
   Flop insertion, all flops           2.164 to 2.231 ns      2.052 to 2.134 ns
   Flop skew, all flops (5,404)        0.067 ns               0.083 ns
   Spare flops (198)                   2.172 to 2.231 ns      2.078 to 2.133 ns
   Other flops (5,206)                 2.164 to 2.229 ns      2.052 to 2.134 ns
   SRAM arrival                        1.717 to 1.726 ns      1.618 to 1.626 ns
   APB flops, spare flops included     1.263 to 1.312 ns      1.264 to 1.313 ns
   Flop skew at the fast corner        0.097 ns               0.108 ns
   Hold buffers (margin 0.1 ns)        393                    374
   Worst setup after repair            +0.659 ns              +0.748 ns
   ==================================  =====================  =====================

The core clock's tree cells are given by level in the table below, with
the power estimate of section 5.

.. table:: Core clock tree cells on B0's placement, third round

   ============================  ======  ========  ======  =====  ========  ======
   Level                         Before  Before    Before  After  After     After
                                 cells   um2       mW      cells  um2       mW
   ============================  ======  ========  ======  =====  ========  ======
   Trunk                         4       181       0.209   4      181       0.209
   Row buffers                   12      544       0.686   12     544       0.686
   Taps                          23      608       0.721   23     586       0.712
   SRAM clock drivers            5       118       0.073   5      118       0.074
   Gate buffers                  70      1,152     0.077   70     1,225     0.081
   Balance chains                381     4,072     1.659   241    2,840     1.157
   Upper levels, gated           325     5,128     0.767   325    5,127     0.767
   Upper levels, taps            80      911       0.795   80     911       0.794
   Leaves, gated                 764     12,004    0.818   764    12,003    0.818
   Leaves, taps                  142     1,502     0.850   142    1,503     0.851
   Clock tree cells              1,806   26,219    6.655   1,666  25,038    6.149
   ============================  ======  ========  ======  =====  ========  ======

The 241 chain cells are 121 2x and 95 4x buffers and 25 delay cells. The
A0 path was run again on A0's placement with ``flow/config.mk``, and its
``4_1_cts.odb`` has the SHA-1 of the release build's
(5b4007cb1560c370c3fa4e5047cac4f49027c103). The B0 stage with
``flow/config_b0.mk`` gave the same database as the final trial.

7. Not measured
===============

- Routing, extraction and the sign-off were not run on any trial, so
  setup and hold at the fast corner and the sign-off's clock checks are not
  known. The hold figures are the flow's repair after the tree, in the
  functional view.
- The power figures are estimates with placement parasitics. On B0's
  placement the flops' clock pins and the gated trees take A0's activity
  where the names match, and B0's workload run gave only the enable rates
  of the new gates, not a sign-off activity file.
- The shift mode was timed only for the arrival at the spare flops, which
  matched the functional mode.
- The fast corner was timed only for the flop skew, with placement
  parasitics and no derates. The delay cells scale from the slow to the
  fast corner by 0.45 in the library, against 0.48 for the 2x buffer, and
  their effect on hold at the fast corner after routing is not known.
- The area target of 21,000 um2 is not met. The gated trees of the
  small and the widest gates were not changed.
