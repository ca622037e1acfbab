.. ====================================================================
.. specification.rst : design, clocking, schedule and floorplan
.. ====================================================================

=====================================
Gislaved-SCHED design specification
=====================================

1. Design
=========

``sched`` is the foveated scan scheduler of the lidar controller. It sits
between the point-cloud engine, which sends track and detection records from
the west, and the MEMS mirror drive, which takes points on the east and returns
a frame sync. Each record raises the priority of the cells that its box will
cover. A planner walks the mirror through a 128 x 64 grid, one point every
eight core cycles (17.5 M points/s at 140 MHz), choosing in each step the best
of 36 reachable cells by priority, age and step cost. APB on the north edge
reaches the registers. The behaviour at the ports, the record and point
formats and the register map are given in the interface specification
(``doc/interface.rst``).

The block is one flat level, implemented in IHP SG13G2 with ten single-port
SRAM macros. The A1 revision is a metal-only change of the routed A0 layout.
B0 is a full-layer respin with A1's function at lower power (section 15),
and C0 one at 160 MHz, 20.0 M points/s, with B0's power design (section 16).

2. Clocks, resets and modes
===========================

The clocks are given in the table below.

.. table:: Clocks

   ============  ==========  =========  =========================================
   Clock         Frequency   Period     Domain
   ============  ==========  =========  =========================================
   ``clk_core``  140 MHz     7.142 ns   Grids, ingest, planner, queue, registers
   ``clk_apb``   50 MHz      20 ns      APB bridge and ``apb_irq``
   ============  ==========  =========  =========================================

The clocks are asynchronous. Only three signals cross between them: the
bridge's request, the core's acknowledge, and the core's reset state, each
through a two-flop synchronizer (``sched_sync``). The interrupt is a fourth
single-bit crossing, from one ``clk_core`` flop. Address, write data, direction
and read data are held stable in non-reset flops from request to acknowledge
and are qualified by the handshake.

Each reset is asserted asynchronously and released by ``sched_reset_sync`` (two
flops) in its own clock. In ``scan_mode`` the synchronizers are bypassed, so the
reset ports reach the flops directly.

There are two modes. In ``func`` both clocks run at speed with ``scan_en`` and
``scan_mode`` at 0. In ``shift`` both clock ports run at 25 MHz (40 ns), and
``scan_en`` and ``scan_mode`` are 1. Every clock gate is then enabled through
its test input, and every SRAM is held disabled (``A_MEN`` low). Each domain
shifts its own chains: chains 0 to 10 in ``clk_core`` and chain 11 in ``clk_apb``.
No chain ends on the first stage of a synchronizer.

3. Hierarchy
============

The RTL has one module per file in ``rtl/``. The units are given in the table
below.

.. table:: Units

   ======================  ==================================================================
   Module                  Content
   ======================  ==================================================================
   ``sched``               Top: reset synchronizers, units, scan ports
   ``sched_ingest``        Two-entry skid buffer, motion projection, clip, command sequencer
   ``sched_slice`` (x4)    Banks A and B of one elevation phase, capture flops, maximum
                           lanes, window extraction, scorers, best of the row
   ``sched_scorer``        One candidate's score and mask
   ``sched_select``        All-pairs best of N, with the lower number winning ties
   ``sched_age``           Age macro, tile reads, clear, aging, age vectors with forwarding
   ``sched_planner``       Mirror state, decision phase, masks by column and row, best of
                           four, next state and addresses, point formation
   ``sched_frame``         Copy roles, swap at ``path_sync``, clear sequencer
   ``sched_pathq``         Queue over its macro, two-entry output register, handshake,
                           underrun count
   ``sched_regs``          Register file and interrupt logic in ``clk_core``
   ``sched_apb_bridge``    APB slave in ``clk_apb``, four-phase handshake, synchronizers
   ``sched_sram_256x64``   Wrapper of RM_IHPSG13_1P_256x64_c2_bm_bist
   ``sched_sram_256x32``   Wrapper of RM_IHPSG13_1P_256x32_c2_bm_bist
   ``sched_clock_gate``    Wrapper of sg13g2_slgcp_1
   ``sched_sync``          Two-flop synchronizer
   ``sched_reset_sync``    Reset synchronizer with scan bypass
   ======================  ==================================================================

4. Memories
===========

Ten macros are used. Their organization is given in the table below.

.. table:: Memories

   ===============  =====================================  =====  =============================================
   Memory           Macro                                  Count  Organization
   ===============  =====================================  =====  =============================================
   Priority, A, B   RM_IHPSG13_1P_256x64_c2_bm_bist        8      Bank b holds rows with ``el mod 4 = b``. Word
                                                                  ``(el >> 2) * 16 + (az >> 3)``, byte k is
                                                                  azimuth ``8 * (az >> 3) + k``
   Age              RM_IHPSG13_1P_256x32_c2_bm_bist        1      Word ``(el >> 2) * 16 + (az >> 3)`` is a tile
                                                                  of 8 x 4 cells. Entry ``4 * ((el >> 1) & 1)
                                                                  + ((az >> 1) & 3)`` in bits ``4e+3:4e``
   Queue            RM_IHPSG13_1P_256x32_c2_bm_bist        1      256-point FIFO, one point a word
   ===============  =====================================  =====  =============================================

Each macro samples its inputs on the rising clock edge and gives read data
5.22 ns later at the slow corner (5.48 ns with the 5% derate). Every output is
captured by a flop placed at the macro's pins with no logic between them.
``A_DLY`` is tied to 1, the BIST port is tied off, and ``A_MEN`` is low
whenever the macro is idle and in ``scan_mode``. Writes use the bit mask
``A_BM``. The macros are not reset, so every grid and the queue state are
cleared after ``rst_core_n`` (interface, section 4).

5. Ingest
=========

A record is accepted into a two-entry skid buffer. The command sequencer takes
one record at a time, projects and clips it (interface, section 2), and
issues one read-modify-write command for each pair of row group ``g = el >> 2``
and word ``w = az >> 3`` that the box touches, row groups outer, words inner,
both ascending. A command goes to all four slices at once with a byte mask for
each slice, and slice ``b`` acts on row ``4g + b`` if that row is inside the box.

A command takes three cycles in each slice: the bank samples the read, the
capture flop takes the word, and the bank samples the write of the bytewise
maximum, masked by the byte mask. Commands follow each other with no overlap,
so two commands never meet on one word. A box touches at most 5 row groups
and 3 words, 15 commands or 45 cycles, and with the projection a record takes
at most 48 cycles.

The swap waits for the skid buffer and the sequencer to empty. At most three
records are held (two in the skid buffer, one in the sequencer), so the drain
takes at most 144 cycles, and the swap follows at the next decision boundary,
at most 8 cycles later. The interface's bound of 160 cycles holds this with
margin.

6. Planner loop
===============

A decision takes exactly eight cycles, because each window depends on the
previous choice. The macros' own input registers are the address registers,
so the state update of one decision drives the next decision's addresses
directly. The next state for every column and row is computed during the
decision, and every candidate carries only its column, row and score through
the compare. At edge 6 each slice's best of the row leaves for every unit
that drives a macro address (the four slices, the age unit and the planner),
and at edge 7 each of them registers its own copy of the four row bests. The
four-way compare and the select of the next addresses (edge 7 to 8) then stay
inside each unit, and the wires across the macro column sit in the cycle from
edge 6 to 7, which carries nothing else. The edges of one decision are given
in the table below, where edge 8 is edge 0 of the next decision.

.. table:: Decision schedule

   ====  ===============================================================  ===================================
   Edge  Priority path                                                    Age port
   ====  ===============================================================  ===================================
   0     Banks sample word 0 of their window row                          Tile read 0 sampled
   1     Word 0 captured at the macro; banks sample word 1                Tile read 1 sampled; tile 0 captured
   2     Word 1 captured; word 0 registered at the scorer group           Tile read 2; tile 1 captured
   3     Window row registered, word 1 rotated in by ``az0 mod 8``        Tile read 3; tile 2 captured
   4     Priority and step part of each score registered                  Clear write sampled; tile 3 captured
   5     Scores and masks registered, weighted age added                  Aging read sampled
   6     Best of the row registered in each slice                         Aging word captured
   7     The four row bests registered in every addressing unit           Aging write sampled
   8     Local four-way compare; state updated, point pushed, next        .
         addresses at the macro pins
   ====  ===============================================================  ===================================

The best of the row is an all-pairs comparison: every candidate is compared
with every other at once, the lower number winning a tie and an illegal
candidate never winning, and a one-hot select takes the winner. The same
module gives the best of four in every unit, so every unit takes the same
winner.

Slice ``b`` serves window row ``r = (b - el0) mod 4``, the row ``el0 + r``.
Its two words are at ``((el0 + r) >> 2) * 16 + (az0 >> 3)`` and the next
address. When ``az0 mod 8`` is 0 the second word is read but not used. The
four age tiles are ``(el0 >> 2, az0 >> 3)``, the tile to its right, and the
two tiles below them (rows ``el0 + 3``). A window of up to 9 columns needs at
most two words in each bank row and four tiles, which is why ``CANDIDATES`` is
limited to 16 to 36.

The age port serves the four tile reads in edges 0 to 3 and, in edges 4 to 7,
the clear of the point taken by the previous decision (a masked write of its
entry) and one aging read-modify-write. The clear reaches the macro one
decision late, so the age vectors of the current window are forwarded: an
entry equal to the pending clear reads 0. Aging reads the word after the clear
and writes it back two edges later, so each aging uses one word per decision,
above the planned rate of one word every two decisions. The age port's uses
and conflicts are given in the table below.

.. table:: Age port

   ============  ==========  ===========================================================================
   Access        Edges       Conflict and outcome
   ============  ==========  ===========================================================================
   Tile reads    0 to 3      Read before this decision's clear and aging; the pending clear is
                             forwarded as age 0
   Clear         4           Written before this decision's aging read, so aging sees the cleared entry
   Aging read    5           Sees the clear of edge 4 in the same word
   Aging write   7           Seen by the next decision's tile reads, with no forwarding needed
   Idle          6           Free
   ============  ==========  ===========================================================================

Each pipeline stage of the loop loads once a decision behind its own clock gate
(``sched_clock_gate``), enabled by the decision phase.

7. Frames and clearing
======================

``sched_frame`` holds the copy roles and runs the clear sequencer. After reset
it clears all eight banks and the age grid in 256 cycles, one word a cycle.
On a ``path_sync`` with a complete build frame it lowers ``trk_ready``, waits
for the ingest to empty, swaps the roles at the next decision boundary, clears
the four banks of the new build copy in 256 cycles, and raises ``trk_ready``.
The ingest only touches the build copy and the planner only reads the plan
copy, so neither waits for the other.

8. Registers and APB bridge
===========================

The register file is in ``clk_core``. The bridge in ``clk_apb`` captures the
address, direction and write data of a transfer in flops that no reset clears,
raises its request, and waits. The core sees the request through ``sched_sync``
and acts only on a request that it sees rise after its own reset has released.
The reset clears that synchronizer, so in test mode, where a reset ends at
once, a request that the bridge still holds is seen to rise: the interface
specification (section 12) therefore asks a reset that meets a transfer to
last as its section 10 gives. It performs the access, loads the read data and response into flops that
``rst_core_n`` does not clear, and raises the acknowledge. The bridge sees the
acknowledge through ``sched_sync``, completes the transfer, and lowers the
request. The core then lowers the acknowledge.

The core's reset state is synchronized into ``clk_apb``. While it reads "in
reset", the bridge lowers its request and ends every pending or new transfer
with ``apb_slverr``. A new request is raised only when the synchronized
acknowledge is low.

Interrupt status bits are sticky and cleared by writing 1, each with an enable
bit. The OR of the enabled bits is registered in one ``clk_core`` flop, and only
that flop is synchronized into ``clk_apb``, where a flop drives ``apb_irq``.
The A1 underrun term joins that OR in ``clk_core``.

9. Test
=======

Every flop is a scan flop. In ``shift`` the chains are stitched by placement,
with ``clk_apb`` flops in chain 11. Clock gates are enabled in ``scan_mode``
through ``sg13g2_slgcp_1``'s test input, the reset synchronizers are bypassed,
and the SRAMs are disabled. The scan ports stand in the RTL, with ``scan_out``
tied low until the layout stitches the chains.

10. Size
========

The window size is set by ``CANDIDATES``, which the trial synthesis chose
against the planned size of about 31,000 cells. The counts in the table below
are the synthesized cells by unit, buffers and ties aside.

.. table:: Cells by window size

   ==============  =======  ============================================
   ``CANDIDATES``  Cells    Run
   ==============  =======  ============================================
   32              24,653   First RTL, trial synthesis (runs, record 1)
   36              27,821   First RTL at 36 (runs, record 1)
   36              31,879   RTL with the loop stages of record 3
   ==============  =======  ============================================

The design is built at 36, the nearest to 31,000 within the supported range.
The later growth is timing logic of the loop (the local four-way compares and
the all-pairs best of the row). The flat netlist holds 34,475 cells with
buffers, 5,287 of them flops, and 540,846 um2 of standard cells.

11. Floorplan
=============

The outline comes from the measured cell area, and is fixed with the RTL
freeze at the values below. Utilization is the
standard-cell area, spare cells included, over the core less the macros, their
keep-outs and the seams. It is set to 56% with the scan-inserted netlist, at
an aspect ratio of 1.3. The derivation is given in the table below, from the
floorplan run of record 4.

.. table:: Outline

   ==========================================  ===============================
   Item                                        Value
   ==========================================  ===============================
   Scan-inserted cells S, with one tie a pin   656,392 um2
   Spare cells, 4% of S                        26,256 um2
   Macros, keep-outs and seams                 949,552 um2
   Core, width by height                       1,677.60 x 1,292.76 um (1.30)
   Die, width by height                        1,697.76 x 1,315.44 um
   Die area                                    2.233 mm2
   Utilization at the floorplan                55.97%
   ==========================================  ===============================

The eight banks form one column of four slices at the west side of the core.
In each slice bank A is placed R0 with its pins facing down, and bank B below
it MX with its pins facing up, so both face the channel between them. The
column is 4 x 237.56 um of banks plus four channels and three seams. The core
height leaves 79.38 um for each channel, above the 40 um minimum for the
capture flops, maximum lanes and hold buffers. Each seam between slices is
4.36 um, above the 1 um that Metal2 and NWell spacing need where two top
edges of the banks meet. The column leaves 53 um of core on its west side,
sized from the ingest's share of the flops, and 840 um on its east side.

Data flows from west to east. ``trk_*`` pins are on the west edge at mid
height, the ingest strip lies west of the column, and the channels carry the
bank words east to the scorer groups at their mouths. The planner sits east
of the column between the four groups. The age and queue macros stand at the
east edge at mid height, beside the ``path_*`` pins. The APB pins are on the
north edge in its east part, above the bridge and the register file. The scan
ports, ``clk_core`` and ``rst_core_n`` are on the south edge.

The column blocks Metal1 to Metal4 across its height, so the only
west-to-east routes are the channels and Metal5 over the macros. The
long wires of the loop are given whole cycles of their own: the bank words to
the scorer groups (edges 2 and 3) and the row bests to every addressing unit
(edge 6 to 7). Wire delay over such distances grows with the square of the
length unless the wire is buffered or cut by a register (Next Generation
Carbon Nanotube Based Electronic Design, section 1, on interconnect delay).

12. Power grid
==============

The grid has Metal1 rails on every row, Metal5 straps 1.6 um wide at a pitch
of 52.92 um, each on a rail of its own net, and TopMetal1 straps 2.2 um wide
at a pitch of 75.6 um. Over each SRAM, Metal5 straps at a pitch of 25.2 um
cross the macro's Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``). The
block's supply pins are on TopMetal1. TopMetal2 belongs to the chip, which is
assumed to run horizontal straps at a pitch of 75.6 um that feed the block
where they cross its TopMetal1 straps (integration notes, section 4). The
static drop is held to 3% of the supply on each rail.

13. Spare cells
===============

Spare cells are placed after global placement in 100 clusters, 4.29% of the
cell area at the floorplan, so that every placed cell is within 100 um of a
cluster (90.3 um at the farthest, record 4). A cluster holds two each of
NAND2, NOR2, inverter and MUX2, one each of XOR2, AND2, OR2 and A21OI, and two
scan flops. Extra clusters stand beside the planner's step state and its copy
of ``MAX_EL_STEP``, and beside the register file's interrupt logic, for the
two A1 changes. Gate inputs are tied through tie cells. The spare flops are on
their domain's clock and in the scan chains.

14. Clock structure
===================

``clk_core`` enters on the south edge at the east edge of the bank column and
is carried by a trunk of ``sg13g2_buf_16`` cells that the layout places
itself. A root buffer at the pin drives a hub at mid height, and the hub
drives a branch buffer between each pair of slice rows. Each branch drives a
row buffer and a gate row buffer for each of its two rows. The row buffer
stands on the spine at the channel mouth, serves the channel and feeds an
east row buffer at the centroid of the row's east loads. The gate row buffer
stands at the centroid of the row's gate taps. Every row and gate row buffer
is therefore four stages from the pin and about the same wire length from it.
The trunk levels are given in the table below.

.. table:: Core clock trunk

   ================  =====  ===================  ======================================
   Level             Count  Cell                 Position
   ================  =====  ===================  ======================================
   Root              1      ``sg13g2_buf_16``    At the ``clk_core`` pin
   Hub               1      ``sg13g2_buf_16``    Spine, mid height between rows 1 and 2
   Branch            2      ``sg13g2_buf_16``    Spine, between slices 0 and 1, 2 and 3
   Row               4      ``sg13g2_buf_16``    Spine, at each channel mouth
   East row          4      ``sg13g2_buf_16``    Centroid of the row's east taps
   Gate row          4      ``sg13g2_buf_16``    Centroid of the row's gate taps
   Tap               24     ``sg13g2_buf_8``     Three sites a row, registers and gates
   Gate buffer       46     ``sg13g2_buf_4``     Beside each clock gate's output
   SRAM driver       5      ``sg13g2_buf_8``     At the clock pins of each macro pair
   ================  =====  ===================  ======================================

Each slice row has three tap sites, one in its channel and two in the east
region. A site holds one tap for the registers outside the clock gates and
one for the clock gates, and every site moves to the centroid of the pins
nearest to it, channel sites staying inside their channel. The 46 clock gates
(``sched_clock_gate``) clock 4,424 of the 5,403 flops. Each gate is placed at
the centroid of its registers, because the enable has most of a cycle to
spare and the placer had left some gates 600 um from their registers. Each
gate drives one ``sg13g2_buf_4`` beside it. The tree below every gate, and
then below every tap, is built with at most eight loads a net. The tree
builder is held to 30 ps of skew within each net, so that it spends no skew
on purpose inside a branch.

The tree builder balances each net on its own, so the branches are balanced
afterwards by chains of ``sg13g2_buf_2`` in front of each register tap and
each clock gate. Three rounds add whole stages of about 0.1 ns, and the
remainder is trimmed by giving chain buffers the ``sg13g2_buf_4`` size,
which is about 25 ps slower. Every cell of the core tree is then held as
built, because timing repair otherwise resized and rebuffered it until the
registers lay 0.65 ns apart.

The ten SRAM clock pins are driven ahead of the registers on purpose. The
read stage leaves 7.142 - 0.215 - 5.48 - 0.35 = 1.10 ns for wire and skew
(section 4), and a macro samples its inputs with a setup time of about -0.7 ns
and a hold time of 0.85 ns at the slow corner (0.38 ns at the fast corner).
An advance of 0.5 ns at the slow corner adds 0.5 ns to the read stage and moves
the hold window of the macro inputs ahead by the same amount (about 0.2 ns at
the fast corner, where the tree is faster), and the address and write paths
give up the same 0.5 ns and still met with 0.87 ns to spare after repair in
run 9 on run 5's placement. Each macro pair's driver hangs on
its row buffer, or on the east row buffer for the age and queue macros, and
is balanced to that advance.

``clk_apb`` has a tap of its own at the centroid of its 84 registers in the
north-east corner, below the ``clk_apb`` pin. Eleven leaf buffers under it
make a two-level tree of about 0.45 ns, which needs no balance against
``clk_core``, since the two clocks are asynchronous.

14.1 Insertion delay and skew
-----------------------------

The insertion delay follows from the stages on the longest branch, at the
slow corner without derates. The budget is given in the table below.

.. table:: Insertion budget of the core clock

   ==========================================================  ==========
   Part                                                        Delay (ns)
   ==========================================================  ==========
   Pin to the row buffers, four ``sg13g2_buf_16`` stages       0.85
   Gate row buffer to the clock gate, through its gate tap     0.40
   Clock gate and its tree, widest branch (348 registers)      0.80
   One balancing stage, so that every branch can be trimmed    0.10
   Insertion delay                                             2.15
   ==========================================================  ==========

The skew is the balance error plus the spread inside one branch. Trimming in
steps of 25 ps after whole stages of 0.1 ns leaves each branch within about
35 ps of the others. The widest gated branch, 157 registers over 770 um,
spreads by up to 70 ps, so the skew among the core registers is held to
0.1 ns. The targets and the figures of run 9 on run 5's placement are given in
the table below, from the clock report (``make clock-report``) at the slow
corner without derates, after the clock tree step.

.. table:: Clock targets

   ==================================  ==========  ==========================
   Item                                Target      Run 9, run 5 placement
   ==================================  ==========  ==========================
   ``clk_core`` insertion, flops       2.2 ns      2.054 to 2.143 ns
   ``clk_core`` skew, flops            0.1 ns      0.089 ns
   SRAM advance over the flop mean     0.5 ns      0.453 to 0.475 ns
   ``clk_apb`` insertion               0.5 ns      0.425 to 0.428 ns
   ``clk_apb`` skew                    0.05 ns     0.003 ns
   ==================================  ==========  ==========================

The balance uses placement estimates. The same report with global-route
parasitics reads 1.873 to 2.050 ns and a skew of 0.177 ns for the core flops.

15. B0 clock gating
===================

B0 has exactly A1's function and draws less clock power. Its RTL is A1's
with one patch (``b0/power.patch``), which puts 24 register groups behind
clock gates of their own and removes the recirculating multiplexers that held
them. A new gate is a ``sched_clock_gate`` and serves only flops that load
under one identical enable in A1, at least 8 of them, and its enable is that
enable. Flops that form no such group keep their multiplexers. So do groups
whose enable is true on most clock edges of the workload, where a gate would
seldom stop the clock: the two entries of the ingest skid buffer (``head`` and
``tail``, 46 flops each) and ``UNDERRUNS``. The age grid's aging and clear
addresses stay as in A1.

The APB bridge's two groups (45 request and 32 read data flops) keep their
multiplexers as well, because a gate cannot stand in the ``clk_apb`` tree
within its insertion of 0.5 ns (section 14.1). The gate cell alone takes
about 0.2 ns at the slow corner, and with the two inverter levels that 45
flops need below it, the best sizes brought the flops to 0.56 ns, from a
gate at 0.13 ns on the pin's net, and a copy of the gate driving eight
flops directly reached 0.495 ns (run 26). The two gates saved 0.18 mW of the
workload's power (run 21).

The new gates are given in the table below. Register names are A1's, so the
crossing flops of section 2 keep their names. The Reset column marks the
gates whose registers have an asynchronous reset (section 15.2).

.. table:: New clock gates

   ================  =================================  ============================================  =======  =====
   Unit              Gate                               Enable                                        Flops    Reset
   ================  =================================  ============================================  =======  =====
   Register file     ``u_regs.u_start_gate``            ``write_strobe & (index == START)``           13       yes
   Register file     ``u_regs.u_limits_gate``           ``write_strobe & (index == LIMITS)``          10       yes
   Register file     ``u_regs.u_weights_gate``          ``write_strobe & (index == WEIGHTS)``         8        yes
   Register file     ``u_regs.u_dwell_gate``            ``write_strobe & (index == DWELL)``           24       yes
   Register file     ``u_regs.u_power_gate``            ``write_strobe & (index == POWER)``           16       yes
   Register file     ``u_regs.u_subframes_gate``        ``sync_strobe``                               16       yes
   Register file     ``u_regs.u_points_low_gate``       ``point_strobe``                              17       yes
   Register file     ``u_regs.u_points_high_gate``      ``point_strobe & points_low_full``            16       yes
   Register file     ``u_regs.u_records_low_gate``      ``record_strobe``                             17       yes
   Register file     ``u_regs.u_records_high_gate``     ``record_strobe & records_low_full``          16       yes
   Register file     ``u_regs.u_response_gate``         ``access``                                    33       no
   Frame sequencer   ``u_frame.u_count_gate``           ``counting``                                  48       yes
   Ingest            ``u_ingest.u_project_gate``        ``pop``                                       46       no
   Ingest            ``u_ingest.u_box_gate``            ``project_valid``                             34       no
   Ingest            ``u_ingest.u_command_gate``        ``issue``                                     48       no
   Path queue        ``u_pathq.u_stored_gate``          ``write ^ read``                              9        yes
   Path queue        ``u_pathq.u_write_gate``           ``write``                                     8        yes
   Path queue        ``u_pathq.u_read_gate``            ``read``                                      8        yes
   Path queue        ``u_pathq.u_output0_gate``         ``(transfer & output_valid[1]) |``            32       no
                                                        ``(arrive & (transfer | ~output_valid[0]))``
   Path queue        ``u_pathq.u_output1_gate``         ``arrive & output_valid[0] &``                32       no
                                                        ``(output_valid[1] | ~transfer)``
   Slice N (0 to 3)  ``g_slice[N].u_slice.u_rmw_gate``  ``rmw_read``                                  24 each  no
   Total             24 gates                           .                                             547      .
   ================  =================================  ============================================  =======  =====

The frame sequencer's gate serves the clear count and its two sets of
copies (``count``, ``clear_addr`` and ``age_clear_addr``). In A1 the copies
load the count's next value on every edge, which equals their own value
outside the clears, so they always equal the count and hold whenever it
holds. ``counting`` is ``(state == INIT) | (state == CLEAR)``, the select of
the count's multiplexer in A1. The path queue's gates ``u_output0_gate`` and
``u_output1_gate`` serve ``output_data[0]`` and ``output_data[1]``. The pair
is declared as a packed vector with A1's bit order, because an array of two
words on two clocks reads as a memory, which the sign-off's RTL reader can't
map (run 22).

15.1 Enable timing
------------------

A gate samples its enable at its own clock pin, which lies ahead of its
registers by the insertion of the gate and the tree below it (up to 0.80 ns
in the budget of section 14.1). Every enable is therefore the registers' own
A1 enable, taken from flops or from logic no deeper than that enable, and
nothing is added to it but the reset term of section 15.2. One enable
starts at an input port. ``path_ready`` (2.9 ns input delay) reaches the path
queue's gates through ``transfer`` and the memory's read and write
decisions, which leaves 7.142 - 0.215 - 2.9 - 0.80 = 3.23 ns for that logic
and the gate's setup.

15.2 Reset
----------

A register behind a new gate keeps its asynchronous reset, which acts with
the gate closed. Each gate whose registers have a reset also passes edges
while that reset is asserted (``~rst_n`` is ORed into its enable), as the A1
registers saw every edge. A simulator that starts with
the reset port already low sees no reset edge, and without that term the
registers would keep their initial values until their first enable. The
term adds one OR input from the reset synchronizer's output, which is in
the same clock.

15.3 Scan and test mode
-----------------------

The new gates take ``scan_en`` on their test input, where the gates of A0
take ``scan_mode``. In ``shift`` both are 1, so every new gate passes every
edge and every flop shifts. In test mode (``scan_mode`` at 1, ``scan_en`` at
0) the new gates follow their enables, and the register file, counters,
frame sequencer and path queue behave as the interface
specification's test mode requires. With ``scan_mode`` on their test input
these registers would load in every cycle of test mode. A write to ``START``
would then be lost at the next transfer, and the path queue's fill count
would count down from 0 and raise ``path_valid`` in the clear after a reset.
The reset synchronizers' bypass and the gates of A0 are unchanged.

15.4 Spare clock gates
----------------------

Each spare cluster of section 13 holds one more cell in B0, an
``sg13g2_slgcp_1`` of the cluster's clock domain in front of its two spare
flops. Its test input is ``scan_mode`` and its enable is ``scan_en``, so the
spare flops stop in operation and shift and capture in test. A tie low on the
enable would stop them as well, but the sign-off's timer passes no clock
through a gate with a constant enable, whatever its test input, and left the
200 spare flops unclocked in both modes, with 154 scan inputs behind them
unconstrained (run 22). A metal ECO that needs a spare flop moves the gate's
enable to the cluster's tie high, or to its own logic (run 20). The clusters
take 4.74% of the cell area with their gates (run 26).

15.5 Clock tree
---------------

B0 keeps the trunk, rows, taps and chains of section 14 and changes what
lies below the gates and taps (runs 19 and 24). The layout
script builds the trees below each gate buffer and each register tap
itself, where A0 leaves them to the tree builder:

- Registers are cut in halves along the longer side of their box, in the
  ratio of the clusters that each half needs, until every cluster holds
  eight or fewer within a span of 150 um, the fanout limit of the library.
  Each cluster gets a leaf inverter, and the leaves get upper inverters on
  evenly filled clusters of eight or fewer. Where a driver would still have
  more than eight loads, buffers on clusters within 400 um are added above.
- Each cell stands at the pin nearest its loads' centroid, takes the
  smallest size (2x to 16x) whose edges stay within 0.12 ns at the slow
  corner, and the cells under one driver are evened out by size to within
  0.01 ns of their median in three rounds.
- Spare gates have taps of their own at each site, with buffers on
  clusters within 150 um below them, and registers go to a tap site of their
  own slice row.

Inverters take about a third of a buffer's internal power at the same
drive. The gated trees are held once built, so that the gate tap trees,
which the tree builder builds through the gates, don't resize them. Gate
taps drive up to 64 gates through the tree builder, and a gated branch that
arrives after every register tap is moved up its tap's tree. The balance
chains end one stage after the latest branch, as in A0, and start with delay
cells; the tap and gate buffers keep the sizes that their edges need. The
APB tree is built below its tap by the tree builder, as in A0.

The chains balance the branches on their middles in stages of about 0.1 ns,
so the leaves of the widest and the earliest branches can still lie outside
the window of 0.1 ns that holds the rest. A trim on the legal placement ends
the stage. In each round the window of 0.085 ns (at the stage's late derate
of 1.05) that holds the most flops is found, and every tree cell, spare gate
and flop whose registers all lie on one side of it tries these changes:

- another size of its cell (tree cells, from 1x to 16x),
- its clock input on another net of the same polarity below the same gate
  or root, among the twelve nearest within 400 um (a leaf left without
  loads is removed),
- for an early tree cell, a buffer in front of it,
- for a late load, a copy of its driver on the driver's own input net,
  beside the driver or at the centroid of the driver's late loads, which
  takes all of them.

The change that most lowers the loads' distance outside the window is kept,
with the furthest counted a hundred times, where edges stay within 0.15 ns at
flops and 0.3 ns at tree cells, and where no SRAM clock pin moves by more
than 0.01 ns. Eight rounds are allowed. On B0 the trim made 74 changes in
five rounds (54 sizes, 8 moves, 10 buffers, one copy and one removal),
and the spread fell from 0.178 to 0.087 ns in the stage's own measure.

The clock report gives the flops' insertion as 1.870 to 1.957 ns and their
skew as 0.088 ns, within the 2.2 ns and 0.1 ns of section 14, and the APB
flops' as 0.472 to 0.482 ns, within 0.5 ns and 0.05 ns (run 26). The spare
taps and the buffers below them toggle on every edge although their gates
are shut, and draw 0.96 mW (run 26).

16. C0 speed grade
==================

C0 runs ``clk_core`` at 6.25 ns (160 MHz), so that the planner issues 20.0 M
points/s at the same eight cycles a point and replans a 100,000-point
sub-frame in 5.0 ms. Its function is exactly A1's, and it keeps B0's power
design: its 24 clock gates, the spare gates and the clock tree scheme of
section 15.5. Its RTL is B0's with one speed patch (``c0/speed.patch``),
which ``make c0-rtl`` applies to a copy in ``build/c0/src``; the released A0
sources, the A1 patches and B0's power patch stay as released, and the
testbench, model and bench runs are B0's. It is judged by
``signoff/sched_c0.toml``, with A0's limits but ``clk_core`` at 6.25 ns in
``func`` with a setup uncertainty of 0.188 ns, and a power goal of 26.3 mW,
B0's 23.0 mW at the same energy per cycle. Its constraints
(``constraints/sched_func_c0.sdc``) are A0's with that clock, the bounds of
one core period at 6.25 ns and the idle scan ports at a quarter of it. The
APB clock, the shift mode, the port budgets in ns, the outline, pins, macro
places and orientations, the grid and its feed points are A0's.

16.1 Speed patch
----------------

B0 was timed at 6.25 ns before any RTL change (run 28): its routed layout
fails 85 endpoints (worst -0.359 ns), and its RTL laid out at 6.25 ns with
B0's flow and repair fails 7 (worst -0.085 ns) in two path classes only.
Each change of the patch answers one of them, keeps every register and its
cycle, and the loop keeps the schedule of section 6:

- Age term into the scores (edge 4 to 5). The weighted age of the last
  tile leaves the age capture flop, passes the weight table and the tile
  select and enters the scorer's low-byte adder, which was an 11-level
  ripple. It is now a parallel-prefix (Kogge-Stone) adder: the generate and
  propagate bits are formed once, and each sum bit and the carry out lie
  three prefix levels behind them. The scores stay at edge 5.
- Compare stages (edge 5 to 6). Each 13-bit key compare of the all-pairs
  select was an 11-cell ripple. It is now a two-level tree: the legal bit
  and the score's top bits (12 to 8) and two groups of four below each give
  "greater" and "equal" at once, and the groups are joined from the top.
  The same module serves the choice of four at edge 8 in every addressing
  unit.

``make c0-proof`` proves the scorer and the select, at both sizes in use,
equal to B0's with the checker of section 15 (both have the same registers),
and checks that no other file differs from B0's; ``make c0-proof-fault``
fails on a carry taken from the wrong prefix level. The rest of the plan
needed no RTL change: repair closed the macro reads, the next-address
stage, the path queue with ``path_ready``, ingest, the gate enables and the
ports (run 28), so the queue's enables keep B0's logic and no output buffer
is added.

16.2 Budgets at 6.25 ns
-----------------------

A core cycle leaves 6.25 - 0.188 = 6.062 ns before the capturing edge. The
budgets of the loop's stages at the slow corner with the 5% derates are
given in the table below, with the worst slack of each class in C0's
sign-off (run 31, ``make c0-timing-classes``).

.. table:: C0 budgets at 6.25 ns

   =====================================  ======================================  ===========================  ==========
   Stage                                  Launch to capture                       Budget at the slow corner    C0 worst
   =====================================  ======================================  ===========================  ==========
   Macro read, banks and age              ``A_CLK``, 0.46 to 0.48 ns ahead, to    6.062 + advance, for 5.57    +0.708 ns
                                          the capture flop                        read and 0.3 to 0.55 setup
   Macro inputs and next address          Flops to ``A_ADDR``, enables and data   6.062 - advance - 0.3 to     +0.531 ns
   (edge 8 = 0)                                                                   0.7 of setup
   Age term into the scores (4 to 5)      Age capture flop to ``partials``        6.062 - flop setup           +0.238 ns
   Compare stages (5 to 6, 7 to 8)        ``partials`` to ``best_key``            6.062 - flop setup           +0.265 ns
   Path queue, ``path_ready`` and the     Port, 2.9 ns outside, to the queue's    6.062 - 2.9 - 0.33 advance   +0.436 ns
   queue's read                           pins and enables; its read as above     - setup
   Ingest                                 ``trk_valid``, 3.2 ns outside, to       6.062 - 3.2                  +0.457 ns
                                          ``room``
   ``trk_*`` and ``path_*`` ports         3.2 and 2.9 ns outside                  2.86 and 3.16 ns inside      +0.601 ns
   Clock gate enables                     Enable flops to the gates               6.062 - gate setup           +1.640 ns
   =====================================  ======================================  ===========================  ==========

Hold holds at the fast corner with +0.083 ns, at a scan data pin of a
planner flop. The worst setup path, +0.239 ns in the sign-off, is the age
term into a score of slice 3 (run 31). In run 29, with the tree of section
16.5 before its last change, the sign-off gave +0.072 ns at a compare of
slice 1 and +0.071 ns of hold.

16.3 Macros' clock advance
--------------------------

The macros set the clock. A read takes up to 5.30 ns from ``A_CLK`` at the
slow corner, 5.57 ns with the derate, and a scan flop needs 0.3 to 0.55 ns of
setup at a macro output's slew, so the read stage takes its margin from the
advance of the macro's clock over the capture flop's. The banks' address
pins need 0.3 to 0.7 ns of setup and take the next state from the far end
of the planner, so the advance can't simply grow. Each macro's advance is a
designed offset:

- The eight banks and the age macro keep B0's lead of 0.5 ns over the
  flops. With every capture flop at its pins (section 16.4), their reads
  keep 0.71 to 0.78 ns and their inputs 0.53 to 0.83 ns (run 31), where B0's
  RTL laid out at 6.25 ns read the age macro with 0.06 ns to spare through a
  buffer (run 28).
- The path queue macro is a register on a port path, since ``path_ready``
  reaches its enables and address in the cycle in which it is high, and
  the sign-off holds such a macro within 0.5 ns of the flops' mean. It has a
  clock driver of its own with a lead of 0.35 ns, at most 0.45 ns ahead of
  the flops' mean (DR-13). Its read keeps 0.54 ns and its inputs 0.76 ns
  (run 31).

The clock script (``SCHED_SRAM_OWN_DRIVERS`` and ``SCHED_SRAM_LEADS`` in
``flow/config_c0.mk``) gives the age and queue macros a driver each, where
A0 and B0 share one. The clock report (``make c0-clock-report``) lists each
macro's arrival and advance on the flops' mean arrival:

::

   clock     macro                                         arrival  advance
   clk_core  g_slice[0].u_slice.u_bank_a.u_macro             1.464    0.478
   clk_core  g_slice[0].u_slice.u_bank_b.u_macro             1.464    0.478
   clk_core  g_slice[1].u_slice.u_bank_a.u_macro             1.459    0.484
   clk_core  g_slice[1].u_slice.u_bank_b.u_macro             1.459    0.484
   clk_core  g_slice[2].u_slice.u_bank_a.u_macro             1.481    0.461
   clk_core  g_slice[2].u_slice.u_bank_b.u_macro             1.481    0.461
   clk_core  g_slice[3].u_slice.u_bank_a.u_macro             1.462    0.481
   clk_core  g_slice[3].u_slice.u_bank_b.u_macro             1.462    0.480
   clk_core  u_age.u_macro.u_macro                           1.465    0.477
   clk_core  u_pathq.u_memory.u_macro                        1.607    0.336

The advance is the flops' mean arrival (1.943 ns) less the macro's, at the
slow corner without derates (run 31).

16.4 Capture flops
------------------

Every flop that a macro's ``A_DOUT`` pin drives is moved to the pin after
global placement, outside the pin halo, and legalized there, with nothing
between the pin and the flop (``flow/capture.tcl``). The age data is then
carried to the slices only after its capture (DR-14). The floorplan check
holds each capture flop's D pin within 80 um of its macro pin (Manhattan
distance), which adds about 12 fF, under 0.05 ns, to a read; a bank's 64
flops stand in up to three rows outside the two-row pin halo and are pushed
sideways by legalization. ``make c0-check-floorplan`` lists each macro's
farthest capture flop:

::

   capture  g_slice[0].u_slice.u_bank_a.u_macro     64 flops, farthest   42.7 um
   capture  g_slice[0].u_slice.u_bank_b.u_macro     64 flops, farthest   44.7 um
   capture  g_slice[1].u_slice.u_bank_a.u_macro     64 flops, farthest   40.1 um
   capture  g_slice[1].u_slice.u_bank_b.u_macro     64 flops, farthest   62.4 um
   capture  g_slice[2].u_slice.u_bank_a.u_macro     64 flops, farthest   50.4 um
   capture  g_slice[2].u_slice.u_bank_b.u_macro     64 flops, farthest   40.7 um
   capture  g_slice[3].u_slice.u_bank_a.u_macro     64 flops, farthest   50.4 um
   capture  g_slice[3].u_slice.u_bank_b.u_macro     64 flops, farthest   48.2 um
   capture  u_age.u_macro.u_macro                     32 flops, farthest   39.4 um
   capture  u_pathq.u_memory.u_macro                  32 flops, farthest   26.7 um

16.5 Clock tree
---------------

C0's tree is B0's (section 15.5) with the additions below. On C0's placement the
copy registers of three slices and the planner's best registers lay in two
groups about 700 um apart under one gate each, whose branches arrived 0.2
to 0.3 ns after the others even when moved up their gate tap's tree; that
set the chains' target 0.17 ns later and took the flops' insertion past 2.2
ns (run 29). A gate whose registers spread over more than 600 um in groups
more than 200 um apart is therefore split at the widest gap, and each part
after the first gets a copy of the gate on the same clock, enable and test
inputs (``SCHED_GATE_SPLIT_SPAN`` and ``SCHED_GATE_SPLIT_GAP``). On C0's placement 25 gates are split into 54 parts, with 29 copies
(run 29).
A copy is a layout change like a buffer: the RTL keeps one gate, the gate
list of ``make c0-gates`` equals B0's, and the equivalence check folds
every copy back onto its original before its proof (section 16.6).

The APB tap stands at the ``clk_apb`` pin (``SCHED_APB_TAP_AT_PIN``), where
A0 and B0 place it at the centroid of the APB registers. There, the wire
from the pin to the tap was driven by the port's ``sg13g2_buf_2`` at 0.1 ns
edges, and the APB spare flops behind their spare gate reached 0.504 ns; a
16x tap reached 0.516 ns (run 29).

The copies bring their own gate buffers, leaves and balance chains, which
took the clock tree cells, gates apart, to 21,127 um2 (run 29). Two more
settings take them under the 21,000 um2 of the target (run 31):

- The balance chains take ``sg13g2_buf_1`` as their stage cell
  (``SCHED_DELAY_CELL``), where A0 and B0 take ``sg13g2_buf_2``. On C0's
  tree a 1x stage moved its branch's arrival by 6 ps on average, within
  the trim's window.
- Ahead of each trim round, and once after the trim, the script removes
  the clock buffers and inverters below the core root that drive no pin,
  and the drivers up the tree that this leaves without loads
  (``SCHED_REMOVE_UNLOADED``). The trim moves loads off chain stages and
  off the tree builder's leaves, which it does not remove itself; removed
  only after the last round, such a cell had shifted a branch out of the
  window (skew 0.110 ns).

The clock report (``make c0-clock-report``) gives the flops' insertion as
1.900 to 1.991 ns and their skew as 0.091 ns, within the 2.2 ns and 0.1 ns
of section 14, and the APB flops' as 0.362 to 0.378 ns with a skew of 0.016
ns, within 0.5 ns and 0.05 ns (run 31). The clock tree cells, gates apart,
take 20,840 um2 in 1,612 cells (power breakdown, run 31). Unsplit, the
flops reached 2.245 to 2.331 ns; split at a span of 400 um, the tree cells
took 23,028 um2; split at gaps between register groups, the new parts came
late or the trim stopped short of its window (run 29).

16.6 Checks
-----------

- ``make c0-equiv``: ``scripts/c0/fold_gate_copies.py`` folds each gate copy
  of the routed netlist onto its original, and refuses a copy that is not
  the same cell with the original's enable, test input and clock through
  buffers, inverter pairs and delay cells alone (``make c0-fold-fault``
  moves one copy onto another enable). The checker then proves the folded
  netlist equal to the C0 RTL. Unfolded, it can't pair a copy with the
  RTL's one gate and gives no answer.
- ``make c0-gates``: C0's gate list against A1 equals B0's.
- ``make c0-xcheck``, ``c0-xcheck-netlist``, ``c0-scan-shift``,
  ``c0-scan-gates`` and ``c0-power-sources``: as for B0.
- ``make c0-first-timing`` and ``c0-timing-classes``: the path classes of
  run 28, on B0 and on C0.

16.7 Floorplan
--------------

The plan sizes the west strip from the ingest's share of the synthesized
area, which C0's larger netlist moved by two sites, and with it the
macros and one TopMetal1 strap. C0 keeps A0's strip of 52.32 um
(``SCHED_WEST_STRIP``), so that the macros and the grid stay at A0's
places. C0's utilization in that outline is its own figure, 57.14% with spares at its floorplan (run 29); the
floorplan check refuses a core fuller than 60%, two points below the
placer's density of 62%.

17. D0 compact outline
======================

D0 is a full-layer derivative for die cost. Its RTL is B0's exactly, as
``make b0-rtl`` writes it, so its function is A1's and it keeps B0's clock
gates, spare gates and clock tree scheme at 140 MHz. Its outline is at most
90% of A0's die, 2,009,971 um2 against 2,233,301 um2. It is judged by
``signoff/sched_d0.toml``, which takes ``signoff/sched_d0.limits.toml``:
A0's limits with that die goal and B0's power goal of 23.0 mW. Its
constraints, port budgets, modes and bench are A0's and B0's, and its layout
configuration (``flow/config_d0.mk``) is B0's with the changes of this
section.

17.1 Outline
------------

The macros, their keep-outs and the seams keep their area, so the whole
saving comes out of the standard-cell region. The outline was derived from
the routing demand of a trial outline (run 36) and fixed at D0's first
global route with no overflow. The floorplan script takes the die and core
as fixed figures, and with the west strip fixed at A0's width it derives
nothing from the netlist. The resulting outline is given in the table
below.

.. table:: D0 outline

   ================================  ===========================  ===========================
   Item                              A0                           D0
   ================================  ===========================  ===========================
   Die                               1,697.76 x 1,315.44 um       1,610.88 x 1,247.40 um
   Die area                          2,233,301 um2                2,009,412 um2
   Aspect ratio                      1.291                        1.291
   Core                              1,677.60 x 1,292.76 um       1,590.72 x 1,224.72 um
   Utilization at the floorplan      56.02%                       67.70%
   Channel height, rows              79.38 um, 21                 64.26 um, 17
   Metal3 tracks across a channel    189                          153
   West strip                        52.32 um                     52.32 um
   East of the column                840.80 um                    753.92 um
   East corridor                     none                         14.40 um
   ================================  ===========================  ===========================

The channels keep 17 rows rather than the 16 of the first estimate, since
the trial's channels already ran their Metal3 at 78 to 79% at that height,
and the saving comes from the width, which takes the largest core on the
site grid within the goal. The age and queue macros stand 14.40 um west of
the core's east edge, with their keep-outs to that edge, so that the wires
that pass them along the edge have a corridor free of cells. The floorplan
check holds the die and core to the configuration, the aspect ratio to 1.25
to 1.35 and every channel to at least 40 um.

17.2 Pins
---------

D0's pin table (``flow/d0/pins.tcl``) is written by ``scripts/d0_pins.py``
from A0's pins and D0's floorplan and placed at the floorplan, ahead of the
cells. Every pin keeps A0's edge, layer and order, as the table below gives.

.. table:: D0 pins by edge

   ========  =====  ===================================  ================  =================================
   Edge      Pins   Ports                                Layers            D0 span
   ========  =====  ===================================  ================  =================================
   West      66     ``trk_*``                            Metal3            y = 564.48 to 682.92 um
   East      35     ``path_*``                           Metal3            y = 589.68 to 618.24 um
   North     84     ``apb_*``, ``clk_apb``,              Metal2, Metal4    x = 857.76 to 1,590.72 um
                    ``rst_apb_n``
   South     28     ``scan_*``, ``clk_core``,            Metal2, Metal4    x = 857.76 to 1,056.48 um
                    ``rst_core_n``
   ========  =====  ===================================  ================  =================================

West pins keep their distance from mid height and east pins their distance
from the path queue macro's top edge. North and south pins are placed from
the bank column's east edge and not scaled: those within 400 um of the
column keep A0's x, and the others keep their distance from the die's east
edge. The floorplan check fails on a pin whose centre lies over a macro
that is closer to the pin's edge than 40 um.

17.3 Grid and feed points
-------------------------

The grid keeps A0's layers, widths and pitches (section 12), fitted to the
outline, which gives 45 TopMetal1 straps against A0's 48. The feed points
are the crossings of those straps with the chip's assumed TopMetal2 straps
(a pitch of 75.6 um, ``VDD`` from 18.9 um and ``VSS`` from 56.7 um above
the die's lower edge), 720 in all, in ``signoff/sched_d0_power.toml``,
which ``scripts/power_sources.py`` writes from D0's final DEF.

17.4 Clock tree
---------------

D0 builds B0's tree (section 15.5) with one step ahead of it
(``flow/d0/clock_tree.tcl``). A spare flop that stands more than 38 um from
its cluster's gate is moved beside the gate, and the placement legalized,
before the tree is built. Without it, two flops of a cluster in the channel
between the age and queue macros stood 37 and 45 um from their gate and
arrived 0.012 ns after the trim's window, which left the flops' skew at
0.102 ns (run 37).
