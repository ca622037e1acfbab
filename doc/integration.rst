.. ====================================================================
.. integration.rst : notes for chip integration of sched
.. ====================================================================

=====================================
Gislaved-SCHED integration notes
=====================================

1. Block
========

``sched`` is a hard block of 1,697.76 x 1,315.44 um in IHP SG13G2 with ten
single-port SRAM macros inside. Its ports, formats and registers are given in
the interface specification (``doc/interface.rst``). The outline is set by the
floorplan run of the specification, section 11, and is fixed at RTL freeze.
A0, A1, B0 and C0 share that outline. D0, the compact derivative, is
1,610.88 x 1,247.40 um with its own pins and feed points (section 7).

2. Clocks and resets
====================

The block needs the clocks and resets in the table below.

.. table:: Clocks and resets

   ==============  ==================================================================
   Port            Requirement
   ==============  ==================================================================
   ``clk_core``    140 MHz, 7.142 ns (C0: 160 MHz, 6.25 ns); 40 ns in scan shift
   ``clk_apb``     50 MHz, 20 ns, asynchronous to ``clk_core``; 40 ns in scan shift
   ``rst_core_n``  Active low, asynchronous assertion, at least 100 ns long with
                   both clocks running
   ``rst_apb_n``   Active low, asynchronous assertion, at least 60 ns long with
                   ``clk_apb`` running
   ==============  ==================================================================

The clock trees inside the block have the insertion delays given in the
table below, from the clock report of run 10 (``make clock-report``) at the
slow corner without derates. The chip's clock tree is balanced to the flop
figures. The ten SRAM clock pins are driven about 0.47 ns ahead of the flops
on purpose (specification, section 14), so they are listed apart.

.. table:: Insertion delay

   =========================  ==========  ==========  ========
   Sinks                      Minimum     Maximum     Skew
   =========================  ==========  ==========  ========
   ``clk_core``, flops        2.040 ns    2.140 ns    0.100 ns
   ``clk_core``, SRAM pins    1.615 ns    1.636 ns    0.021 ns
   ``clk_apb``, flops         0.408 ns    0.413 ns    0.005 ns
   =========================  ==========  ==========  ========

Each reset is released inside the block through two flops of its own clock,
so the chip needs no synchronizer in front of the block. The two resets may
be asserted and released in any order.

3. Port timing
==============

Port budgets count from the mean clock arrival at the block's registers. The
time that the chip may use outside the block is given in the table below,
for the slow corner. Every input is driven as by ``sg13g2_buf_2`` and every
output sees 10 fF.

.. table:: Outside budgets

   =====================  ===========  =========  ========================================
   Ports                  Clock        Budget     Neighbour
   =====================  ===========  =========  ========================================
   ``trk_*``              clk_core     3.2 ns     Point-cloud engine, west edge
   ``path_*``             clk_core     2.9 ns     Mirror drive, east edge
   ``apb_*``              clk_apb      11 ns      APB interconnect, north edge
   ``scan_*``             both         10 ns      Test controller, south edge, in shift
   =====================  ===========  =========  ========================================

``scan_en`` and ``scan_mode`` are static in functional mode and must be held
at 0. ``path_sync`` is a one-cycle pulse in ``clk_core``. The mirror drive
raises ``path_ready`` only while it needs a point, so that an underrun cycle
is one in which it waited.

4. Power
========

The block has one supply pair, ``VDD`` and ``VSS``, on TopMetal1 straps
2.2 um wide at a pitch of 75.6 um that run the full height of the block.
TopMetal2 is left to the chip. The block assumes that the chip runs
horizontal TopMetal2 straps of each net at a pitch of 75.6 um across it and
joins them to the block's TopMetal1 straps with vias at every crossing. The
static drop inside the block is held to 3% of the supply with those crossings
as the only sources, so the chip's own drop down to TopMetal2 comes on top of
it and must be budgeted by the chip. The sign-off of run 10 reads 1.63%
(19.5 mV) inside the block and 27.4 mW at the bench's sustained workload at
the typical corner.

The clock takes two thirds of that power, 9.7 mW in the clock tree cells and
gates and 8.5 mW at the flops' clock pins, as run 16
(``runs/16_power_breakdown.rst``) measured on the same layout and activity.
The sign-off's clock figure of 9.7 mW counts the 1,389 tree cells, the designed
trunk, rows and taps included, and the 46 gates, but not the flops' clock
pins. The power by class is given in the table below.

.. table:: Power by class, typical corner, workload

   ===============================  ========  =====
   Class                            mW        Share
   ===============================  ========  =====
   SRAM macros (10)                 6.954     25.4%
   Flops, clock pins                8.454     30.9%
   Flops, data side                 0.980     3.6%
   Clock tree cells (1,389)         9.545     34.9%
   Clock gates (46)                 0.171     0.6%
   Data buffers and delay cells     0.430     1.6%
   Logic, inverters and ties        0.847     3.1%
   Leakage, all cells               0.011     0.0%
   Total                            27.381    100%
   ===============================  ========  =====

The leakage row is also contained in the rows above it. The power by unit is
given in the table below, with the part of each unit that the clock takes.
Unnamed cells are given the unit of their nearest named loads, and clock
cells the unit of the registers below them when that unit is the only one.

.. table:: Power by unit, typical corner, workload

   ====================  ========  ==========
   Unit                  mW        Clock (mW)
   ====================  ========  ==========
   Slices 0 to 3         10.765    5.077
   Age grid              4.322     1.174
   Clock tree, shared    3.973     3.973
   Spare cells           2.055     2.047
   Registers             1.765     1.717
   Ingest                1.591     1.409
   Planner               1.370     1.309
   Path queue            0.874     0.824
   Frame sequencer       0.443     0.414
   APB bridge            0.209     0.208
   Reset synchronizers   0.017     0.017
   ====================  ========  ==========

The clock network is split by level in the table below.

.. table:: Clock network by level

   ====================================  =====  ========  =====
   Level                                 Cells  Area um2  mW
   ====================================  =====  ========  =====
   Trunk: root, hub, branches            4      181       0.168
   Row, east row and gate row buffers    12     544       0.567
   Register, gate and APB taps           25     590       0.607
   SRAM clock drivers                    5      118       0.070
   Gate buffers                          46     668       0.076
   Balance chains                        214    2,263     0.924
   Tree builder, upper levels            289    10,602    3.344
   Tree builder, leaf buffers            794    25,970    3.788
   Clock gates                           46     1,419     0.171
   Clock network                         1,435  42,354    9.716
   ====================================  =====  ========  =====

Of the 5,485 flops, 4,424 (80.7%) are behind the 46 clock gates. The 1,061
ungated flops draw 5.5 of the 8.5 mW at the clock pins, and 200 of them are
spare flops. 730 of them hold a load enable (a recirculating mux), which is
true on 0.176 of their clock's edges on average in the workload. Many load
once a decision, on 0.1199 of the core edges (6,002 points in 50,047
cycles), while the ingest queue pointers load on 0.88 to 0.95. The coverage
and the mean share of edges on which an ungated enable flop loads are given
by unit in the table below (``clk_apb`` edges for the APB bridge).

.. table:: Clock gating and load enables

   ===================  =====  ======  =======  ============  ===========
   Unit                 Flops  Gated   Ungated  With enable   Enable true
   ===================  =====  ======  =======  ============  ===========
   Slices 0 to 3        3,004  96.3%   112      96            0.083
   Planner              919    98.7%   12       0             .
   Age grid             614    96.6%   21       20            0.126
   Ingest               237    0%      237      231           0.407
   Path queue           135    23.7%   103      91            0.047
   Registers            223    0%      223      212           0.085
   APB bridge           80     0%      80       71            0.001
   Frame sequencer      69     0%      69       9             0.002
   Reset synchronizers  4      0%      4        0             .
   Spare cells          200    0%      200      0             .
   Total                5,485  80.7%   1,061    730           0.176
   ===================  =====  ======  =======  ============  ===========

The figures rest on the sign-off's reading of the flops' clock pin tables,
which may overstate the clock pins by up to 3.7 mW (run 16, section 7).

B0 draws 19.676 mW at the same workload and corner, 7.705 mW less than A0
(run 26, ``make power-compare``). The clock network and the flops' clock
pins take 10.589 mW of it, where A0's took 18.170. The power by class of the
two revisions is given in the table below.

.. table:: Power by class, A0 and B0, typical corner, workload

   ===============================  ========  ========  ========
   Class                            A0 (mW)   B0 (mW)   Change
   ===============================  ========  ========  ========
   SRAM macros (10)                 6.954     6.955     +0.001
   Flops, clock pins                8.454     4.432     -4.022
   Flops, data side                 0.980     0.995     +0.015
   Clock tree cells                 9.545     5.713     -3.832
   Clock gates (46, B0 169)         0.171     0.444     +0.273
   Data buffers and delay cells     0.430     0.342     -0.088
   Logic, inverters and ties        0.847     0.796     -0.051
   Total                            27.381    19.676    -7.705
   ===============================  ========  ========  ========

B0's clock network by level is given in the table below, beside A0's. The
99 spare gates are shut in operation, and 94.2% of B0's flops are behind a
gate, where A0 had 80.7%. Below the gates and register taps, B0's trees are
built and trimmed by the layout script (specification, section 15.5); the
tree builder builds only the gate taps' and the APB trees. The spare taps
and the buffers below them, which clock nothing but shut spare gates, draw
0.96 mW of it.

.. table:: Clock network by level, A0 and B0

   ====================================  =========  =========  ========  ========
   Level                                 um2 A0     um2 B0     A0 mW     B0 mW
   ====================================  =========  =========  ========  ========
   Trunk, rows, taps, SRAM drivers       1,433      1,689      1.412     1.775
   Gate buffers                          668        1,568      0.076     0.194
   Balance chains                        2,263      2,640      0.924     1.125
   Script's trees, buffers and trims     .          1,361      .         0.677
   Script's trees, upper inverters       .          2,919      .         0.606
   Script's trees, leaf inverters        .          8,357      .         0.993
   Tree builder, upper levels            10,602     298        3.344     0.183
   Tree builder, leaf cells              25,970     512        3.788     0.159
   Clock gates                           1,419      2,159      0.171     0.238
   Spare clock gates                     .          3,054      .         0.206
   Clock network                         42,354     24,556     9.716     6.157
   ====================================  =========  =========  ========  ========

C0 draws 22.983 mW at the same workload at 6.25 ns, against its goal of 26.3
mW (run 31, ``make c0-power-compare``). B0's 19.676 mW at the same energy per
cycle would be 22.48 mW at 6.25 ns; C0 takes 0.50 mW more, mostly in the
clock tree of its 29 gate copies and in the speed patch's logic. Its power
by class is given in the table below, beside B0's.

.. table:: Power by class, B0 and C0, typical corner, workload

   ===============================  ========  ========  ========
   Class                            B0 (mW)   C0 (mW)   Change
   ===============================  ========  ========  ========
   SRAM macros (10)                 6.955     7.918     +0.963
   Flops, clock pins                4.432     5.037     +0.605
   Flops, data side                 0.995     1.192     +0.197
   Clock tree cells                 5.713     6.865     +1.152
   Clock gates (169, C0 198)        0.444     0.623     +0.179
   Data buffers and delay cells     0.342     0.434     +0.092
   Logic, inverters and ties        0.796     0.913     +0.117
   Total                            19.676    22.983    +3.307
   ===============================  ========  ========  ========

C0's clock network by level is given in the table below, beside B0's. The
gate copies add 29 gates, 29 gate buffers and their leaves, and more
balance chains, whose stages are 1x buffers in C0; the tree builder's gate
tap trees take 47 more cells.

.. table:: Clock network by level, B0 and C0

   ====================================  =========  =========  ========  ========
   Level                                 um2 B0     um2 C0     B0 mW     C0 mW
   ====================================  =========  =========  ========  ========
   Trunk, rows, taps, SRAM drivers       1,689      1,645      1.775     2.032
   Gate buffers                          1,568      1,960      0.194     0.245
   Balance chains                        2,640      2,718      1.125     1.260
   Script's trees, buffers and trims     1,361      1,188      0.677     0.732
   Script's trees, upper inverters       2,919      3,282      0.606     0.735
   Script's trees, leaf inverters        8,357      8,784      0.993     1.139
   Tree builder, upper levels            298        494        0.183     0.390
   Tree builder, leaf cells              512        769        0.159     0.333
   Clock gates                           2,159      3,054      0.238     0.388
   Spare clock gates                     3,054      3,054      0.206     0.235
   Clock network                         24,556     26,947     6.157     7.488
   ====================================  =========  =========  ========  ========

5. Routing
==========

Signals use Metal1 to Metal5 only. TopMetal1 inside the outline carries the
block's grid, and TopMetal2 is free for the chip apart from the feed vias of
section 4. Pins are on Metal2 to Metal4 along the four edges.

6. Test
=======

Twelve scan chains are stitched by placement: ``scan_in[i]`` to
``scan_out[i]``, chains 0 to 10 in ``clk_core`` and chain 11 in ``clk_apb``,
none longer than 600 flops. In ``shift`` both clocks run at 25 MHz with
``scan_en`` and ``scan_mode`` at 1. ``scan_mode`` bypasses the reset
synchronizers, enables every clock gate and disables every SRAM. The SRAMs'
BIST ports are tied off inside the block.

7. Revisions
============

A1 is a metal-only change of A0. Both revisions have the same outline, pins,
cells, placement, clock tree and layers below Metal1, which the layer XOR of
``make xor`` confirms. Its two additions, the elevation-step halving after a
reversal and the sticky ``UNDERRUN`` flag with its enable, are given in the
interface specification, sections 5.3, 7 and 8. What differs at the ports is
given in the table below.

.. table:: A0 and A1 at the ports

   ==============================  ========================  ==========================
   Item                            A0                        A1
   ==============================  ========================  ==========================
   ``INT_STATUS`` bit 3            Reads 0                   ``UNDERRUN``, sticky
   ``INT_ENABLE`` bit 3            Reads 0, ignores writes   ``UNDERRUN`` enable
   ``apb_irq``                     Bits 0 to 2               Bits 0 to 3
   Elevation step after reversal   ``MAX_EL_STEP``           ``MAX_EL_STEP >> 1``
   ==============================  ========================  ==========================

The change rewires 28 spare cells and touches 66 nets near the planner's step
state and the register file (``build/a1/final/spares.txt`` and ``nets.txt``
list them). The port timing and the clock trees are those of A0, and the
sign-off figures of each revision are given in the README.


B0 is a full-layer respin with A1's function. Its outline, pins, macro places
and orientations, grid and feed points are A0's, which the floorplan check
holds against A0's DEF, and its port timing comes from its own layout. Its
core clock reaches the flops earlier at the slow corner than A0's, at a mean
of 1.733 ns in the sign-off against 1.933 ns (run 26), and the APB clock
later, at 0.452 ns against 0.397 ns. The
differences seen by the chip are given in the table below.

.. table:: A0 and B0 to the chip

   ==================================  ==================  ==================
   Item                                A0                  B0
   ==================================  ==================  ==================
   Function at the ports               A0                  A1's
   Power, workload, typical corner     27.4 mW             19.7 mW
   Static drop inside the block        1.63%               1.60%
   Mean clock arrival, slow, core      1.933 ns            1.733 ns
   Mean clock arrival, slow, APB       0.397 ns            0.452 ns
   Spare flops usable by a metal ECO   on ungated leaves   behind a spare gate
                                                           whose enable the ECO
                                                           moves in metal
   ==================================  ==================  ==================

C0 is a full-layer respin of B0 at 160 MHz (specification, section 16). Its
function is A1's, and its outline, pins, macro places and orientations,
grid and feed points are A0's, which the floorplan check holds against A0's
DEF. Its port budgets in ns are A0's, so the inside of a port path is 0.9
ns shorter than at 140 MHz. Its macros are clocked ahead of its flops on
purpose: the banks and the age macro by 0.46 to 0.48 ns and the path queue
macro by 0.336 ns, from its own driver (run 31, ``make c0-clock-report``).
The differences seen by the chip are given in the table below.

.. table:: B0 and C0 to the chip

   ==================================  ==================  ==================
   Item                                B0                  C0
   ==================================  ==================  ==================
   ``clk_core``                        140 MHz, 7.142 ns   160 MHz, 6.25 ns
   Points a second                     17.5 M              20.0 M
   Function at the ports               A1's                A1's
   Power, workload, typical corner     19.7 mW             23.0 mW
   Static drop inside the block        1.60%               1.91%
   Flops' insertion, slow, no derate   1.870 to 1.957 ns   1.900 to 1.991 ns
   APB flops' insertion, likewise      0.472 to 0.482 ns   0.362 to 0.378 ns
   Mean clock arrival, slow, core      1.733 ns            1.780 ns
   Mean clock arrival, slow, APB       0.452 ns            0.364 ns
   Macros' advance on the flops        0.44 to 0.49 ns     0.46 to 0.48 ns,
                                                           queue 0.336 ns
   ==================================  ==================  ==================

The mean arrivals are the sign-off's, with derates, and the insertion is the
clock report's (runs 26 and 31). C0's ``clk_apb`` period and scan shift are
A0's; its APB tap stands at the ``clk_apb`` pin, which brings the APB clock
0.09 ns earlier than B0's.

D0 is B0's design, with A1's function, in a compact outline of 90% of A0's
die area (specification, section 17). Its die, pins and feed points are its
own and differ from A0's, so a chip that places D0 takes them from the
files named here and not from A0's. The die and core are given in the table
below, which ``make d0-outline-notes`` holds equal to D0's final DEF and
configuration.

.. table:: D0 outline

   ========  ==========================================
   Box       D0, lower left and upper right (um)
   ========  ==========================================
   Die       0.00 0.00 1610.88 1247.40
   Core      10.08 11.34 1600.80 1236.06
   ========  ==========================================

The pins keep A0's edges, layers and order, at the places of
``flow/d0/pins.tcl``: 66 ``trk_*`` pins on the west edge at y = 564.48 to
682.92 um, 35 ``path_*`` pins on the east edge at y = 589.68 to 618.24 um,
the 84 APB pins with ``clk_apb`` and ``rst_apb_n`` on the north edge at
x = 857.76 to 1,590.72 um, and the 28 scan pins with ``clk_core`` and
``rst_core_n`` on the south edge at x = 857.76 to 1,056.48 um. The grid has
A0's layers, widths and pitches on 45 TopMetal1 straps. The chip's
TopMetal2 straps are assumed at A0's pitch and offsets from D0's lower edge,
and the 720 crossings of ``signoff/sched_d0_power.toml`` are the sources of
D0's drop figure. The differences seen by the chip are given in the table
below.

.. table:: B0 and D0 to the chip

   ==================================  ========================  ========================
   Item                                B0                        D0
   ==================================  ========================  ========================
   Die                                 1,697.76 x 1,315.44 um    1,610.88 x 1,247.40 um
   Pins                                A0's                      ``flow/d0/pins.tcl``
   Feed points                         ``sched_power.toml``,     ``sched_d0_power.toml``,
                                       803                       720
   Function at the ports               A1's                      A1's
   Power, workload, typical corner     19.7 mW                   19.5 mW
   Static drop inside the block        1.60%                     0.90%
   Flops' insertion, slow, no derate   1.870 to 1.957 ns         1.871 to 1.952 ns
   APB flops' insertion, likewise      0.472 to 0.482 ns         0.439 to 0.451 ns
   Mean clock arrival, slow, core      1.733 ns                  1.768 ns
   Mean clock arrival, slow, APB       0.452 ns                  0.442 ns
   Macros' advance on the flops        0.44 to 0.49 ns           0.47 to 0.48 ns
   ==================================  ========================  ========================

The mean arrivals are the sign-off's and the insertion the clock report's
(runs 26 and 37). D0's APB tap stands at the ``clk_apb`` pin, as C0's does.

8. Hand-off views
=================

``make views`` builds the views of A0 and A1 from their routed layouts as
they stand, ``make views-a0`` or ``make views-a1`` builds one, and ``make
views-b0`` and ``make views-c0`` build B0's and C0's in ``build/views/b0``
and ``build/views/c0``, C0's Liberty views and functional constraints from
its own constraints at 6.25 ns (``constraints/sched_func_c0.sdc``). The
layout flow is not started from here, so a revision whose layout is missing
stops with a message before any tool runs. The views are built, not
committed. The files lie under ``build/views/a0`` and ``build/views/a1`` as
given in the table below.

.. table:: Views

   ===========  ==========================  ====================================================
   View         File                        Made from
   ===========  ==========================  ====================================================
   Layout       ``sched.gds``               Copy of the final GDS, with the SRAMs merged in
   Netlist      ``sched.v``                 Copy of the final Verilog netlist, without fill
   Abstract     ``sched.lef``               Routed database, with each layer in use blocked
                                            over the die and the pins as placed
   Timing       ``lib/sched_CORNER.lib``    Routed database and the corner's SPEF, in a run of
                                            the layout tool with that corner alone loaded
   Parasitics   ``spef/sched_CORNER.spef``  Extracted by OpenROAD from the final DEF with the
                                            platform's RC rules, capacitance scaled by corner
   Constraints  ``sdc/sched_MODE.sdc``      Self-contained copy of the mode's constraints
   ===========  ==========================  ====================================================

The views are made at the three corners in the table below. The SRAMs have no
view at -40 C, so their -55 C view stands in at the fast corner.

.. table:: Corners

   ====================  ====================================  ======================  ===========
   Corner                Cells                                 SRAMs                   Capacitance
   ====================  ====================================  ======================  ===========
   ``slow_1p08V_125C``   ``sg13g2_stdcell_slow_1p08V_125C``    ``slow_1p08V_125C``     1.12
   ``typ_1p20V_25C``     ``sg13g2_stdcell_typ_1p20V_25C``      ``typ_1p20V_25C``       1.00
   ``fast_1p32V_m40C``   ``sg13g2_stdcell_fast_1p32V_m40C``    ``fast_1p32V_m55C``     0.88
   ====================  ====================================  ======================  ===========

Each corner's wires are extracted as the sign-off extracts them. OpenROAD
reads the technology, cell and SRAM LEF and the final DEF, sets the
sign-off's cut resistances and extracts with the platform's RC rules, which
hold one nominal model. The slow and fast corners then scale the coupling
and ground capacitance by the factor in the table above (``adjust_rc``) and
keep the nominal resistance. The layout tool has no such scaling
(``tools/README.rst``), so it only writes each Liberty view, from the SPEF
that OpenROAD wrote. On A0 the three SPEF files equal the sign-off's own net
by net, whose slow and fast files carry the nominal values with a
capacitance unit of 1.12 and 0.88 pF.

The timing views are written from the functional constraints with the
``set_driving_cell`` lines taken out, because a timing model can count the
driving cell of the clock port into each arc. On A0 the slow view came out
the same with and without them. Each corner is written in a run of its
own, because a view written with several corners loaded can take the slow
corner's clock-to-output. The views cover the functional mode, with
``scan_mode`` at 0. Port delays and loads do not enter the model. The 5%
derates of the constraints enter its setup and hold arcs, early and late, but
not its clock-to-output arcs, which hold the block's delays without derate.
The chip's own 5% cell derates must therefore apply to the block's instance
as to any other cell, and a check derate (``-cell_check``) on it would count
twice. Without them the slow view's clock-to-output of ``trk_ready`` reads
4.480 ns, 5% short of the sign-off's 4.701 ns (run 15). The model leaves out
exceptions with ``-to``, which can only make it tighter than the layout. Each
such exception in the constraints starts at a clock or at a register inside
the block, so none of them applies to a port arc.

The constraints come in two modes, ``func`` from the revision's own
functional constraints (``constraints/sched_func.sdc``, and
``constraints/sched_func_c0.sdc`` for C0) and ``shift`` from
``constraints/sched_shift.sdc`` for every revision. C0's copy gives
``clk_core`` at 6.25 ns with 0.188 ns of setup uncertainty (run 39). Both
source the sign-off procedure that sets port budgets from the mean clock
arrival at the registers, which the chip does not have. The copies run each mode on the routed layout
with all three corners and their SPEF loaded, and write that procedure's result
out as the register clock pin that it chose (``-reference_pin``). Pin and
instance names are those inside the block. The copies set propagated clocks
only where ``::clock_tree_built`` is 1, as in the block's flow, so the chip
must set it before reading them.

The clock-to-output arcs of the timing views, with a 0.1 ns slew at the clock
port, 10 fF on each output and no derate, are given in the table below (A0,
from ``make views-a0`` on the release layout in run 15). They include the
clock tree inside the block. The views of A1 differ from them by 3 ps at most.

.. table:: Clock-to-output, longest of each interface (ns)

   ======================  ========  ===========  ========
   Outputs                 Slow      Typical      Fast
   ======================  ========  ===========  ========
   ``trk_ready``           4.449     2.685        1.721
   ``path_*``              2.889     1.817        1.216
   ``apb_*``               1.020     0.651        0.435
   ``scan_out[*]``         4.064     2.504        1.615
   ======================  ========  ===========  ========

The views agree with the sign-off's own timing of the same ports, as the table
below gives for A0 from ``make views-compare`` in run 15
(``runs/15_views_rc.rst``). Each view is placed in a test top with the
driving cell, load and derates of the functional constraints, and the worst
arc of each interface is compared with the sign-off's figure for the same
port. A setup or hold figure is the requirement at the port, and a
clock-to-output figure the arrival at the port, both counted from the clock
edge at the input of the clock port's driving cell. The sign-off's figures are
taken from its slack with the period, the uncertainty, the port's budget and
the latency of the budget's reference pin, which the derates make 5% later for
setup and 5% earlier for hold. The limit is 2% or 20 ps, whichever is larger.

.. table:: Views against the sign-off, A0 (ns)

   ==========================  ==========  =================  =======  ========  ==========
   Arc, corner                 Interface   Worst port         View     Sign-off  Difference
   ==========================  ==========  =================  =======  ========  ==========
   Setup, slow                 ``trk_*``   ``trk_valid``      1.151    1.151     0.000
   Setup, slow                 ``path_*``  ``path_ready``     1.245    1.245     -0.001
   Setup, slow                 ``apb_*``   ``apb_sel``        1.484    1.485     -0.001
   Clock-to-output, slow       ``trk_*``   ``trk_ready``      4.704    4.701     +0.003
   Clock-to-output, slow       ``path_*``  ``path_valid``     3.066    3.063     +0.003
   Clock-to-output, slow       ``apb_*``   ``apb_rdata[22]``  1.098    1.095     +0.003
   Hold, fast                  ``trk_*``   ``trk_data[36]``   0.578    0.577     +0.001
   Hold, fast                  ``path_*``  ``path_sync``      0.582    0.581     +0.001
   Hold, fast                  ``apb_*``   ``apb_addr[3]``    -0.018   -0.020    +0.002
   Min clock-to-output, fast   ``trk_*``   ``trk_ready``      1.077    1.076     +0.001
   Min clock-to-output, fast   ``path_*``  ``path_data[17]``  1.007    1.006     +0.001
   Min clock-to-output, fast   ``apb_*``   ``apb_slverr``     0.362    0.361     +0.001
   ==========================  ==========  =================  =======  ========  ==========

The remaining differences of 1 to 3 ps lie in the model's own approximations.
Its tables are looked up at the slews and loads of the test top, where each
port is one lumped capacitance (18.6 fF at ``clk_core``, with a slew of 75.6 ps
against 73.4 ps on the sign-off's extracted net).

Each run of ``make views-a0`` or ``make views-a1`` checks its views as given
in the table below, and ``make views-fault`` shows each check failing on a bad
input. The bad abstract and the changes to the constraints lie in
``tests/cases/views_bad``. ``make views-c0-fault`` makes C0's functional copy
from A0's constraints and checks it as C0's, which must fail on the core
clock's period and setup uncertainty.

.. table:: Checks of the views

   ===========  ==========================================================  ================================
   Check        Method                                                      Failing case
   ===========  ==========================================================  ================================
   Corners      Each Liberty view is read back alone into OpenSTA and       A0's slow and fast views swapped
                placed in a test top. Each clock-to-output time, and each
                setup time of 0.5 ns or more at the slow corner, taken
                with ideal clocks, must fall from slow to typical and
                from typical to fast. Shorter setup times, the data delay
                less the clock insertion, must be present at every corner.
   Pins         The abstract's size, pin names, directions, uses and        An abstract with four faults
                shapes must equal the DEF's die and pins.
   Constraints  The copy is read back alone, and the constraints that the   A copy with two lines changed;
                layout tool then writes must equal those from the           C0's functional copy made from
                revision's own source for the mode.                         A0's constraints
   Parasitics   Every net of 0.5 fF or more must have 1.12 and 0.88 times   The typical SPEF in place of
                its typical capacitance in the slow and fast SPEF, within   the slow one
                0.01%, and every net the typical resistance.
   ===========  ==========================================================  ================================

After the sign-off of A0, ``make views-compare`` times the views against it as
described above and fails on a row over its limit or a figure that is
missing. It also holds each SPEF to the sign-off's own, net by net within
0.1%. ``make views-compare-fault`` gives it a slow table of A0 with the
clock-to-output of ``trk_ready`` set to 1 ns and the APB outputs left out
(``tests/cases/views_bad/bad_ports.sed``), on which it must fail.

On A0 the corner check compared 81 clock-to-output and 101 setup arcs. The 29
inputs without a setup arc are ``scan_mode``, held at 0, and the 28 data bits
that the block does not read. The pin check compared 215 pins with 351 shapes,
and the constraint check 836 constraints in ``func`` and 835 in ``shift``. All
three passed on run 5's layout. On run 10's layout two setup times at the
scan inputs came out 2 ps longer at the typical corner than at the slow one
(``scan_in[3]``: 0.0958 against 0.0936 ns), which the first form of the corner
check, ordering every arc, failed. Such a setup time is a small difference of the
input path's delay and about 2.1 ns of clock insertion, both growing towards
the slow corner, so the check now orders setup times only from 0.5 ns up. The views of both
revisions pass all three checks in run 10 and run 12, and all four checks in
run 15, in which both views were built with the scaled parasitics.
