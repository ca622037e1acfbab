.. ====================================================================
.. 24_b0_own_trees.rst : B0 trees below the gates built by the script
.. ====================================================================

==================================================
Run 24: B0 trees below the gates built by the script
==================================================

Runs 22 and 23 left three of B0's clock targets missed: insertion on the
flops up to 2.274 ns (at most 2.2), skew 0.212 ns (at most 0.1) and clock
tree cells of 26,556 um2 (at most 21,000). This run found the cause in the
trees that the tree builder made below the gates, replaced them with trees
built by ``flow/clock_tree.tcl``, set B0's balance back to A0's chain margin
without the sizing of tap and gate buffers, and took B0 to GDS and its
sign-off again.
A0's path is unchanged: its ``4_1_cts.odb`` has the SHA-1 of the release
build (5b4007cb1560c370c3fa4e5047cac4f49027c103), and its final DEF the
MD5 of release 1.0.1 (09697850ad7ce762a0a3e3370c01e96a).

All trials below ran the clock tree stage (``4_1_cts``, the tree and the
repair after it) on B0's placement of run 23, which this run's B0 build
repeats, with 8 threads. Flop figures are from a copy of the project's
clock report (slow corner, placement parasitics, no derates); areas are
the clock tree cells of both clocks, gates apart. The stage took 9 to 12 s.

1. Cause
========

The released tree reproduced its figures on this placement (flops 2.063 to
2.274 ns, skew 0.212 ns, 26,556 um2). Its trees below the 70 gates held
17,563 um2 in 1,151 cells for 4,971 registers: 792 leaves with 6.3
registers each, where 641 leaves of eight would do, mostly 8x inverters.
The tree builder grows each gated tree as a binary tree of up to four
levels (a 64-register gate got 24 cells), and its leaves drove edges of
35 to 65 ps where it aims at 150 ps. Its options changed little: a cluster
span of 400 um gave 25,057 um2, a load ratio of 1.2 gave 25,777 um2 (with
2.074 to 2.147 ns and 0.073 ns), and a skew bound of 0.1 ns 25,269 um2.

2. Trees built by the script
============================

With ``SCHED_OWN_TREES`` (``flow/config_b0.mk``) the script builds the trees
below each gate buffer and each register tap itself:

- The registers are cut in halves along the longer side of their box, in
  the ratio of the clusters that each half needs, until every cluster holds
  eight or fewer within a span of 150 um. Each cluster gets a leaf
  inverter, and the leaves get upper inverters on clusters of eight or
  fewer, evenly filled. Where a driver would still have more than eight
  loads, buffers on clusters within 400 um are added above. Each cell
  stands at the pin nearest its loads' centroid, since a centroid between a
  slice's banks was legalized up to 270 um from half of its loads.
- Spare gates get taps of their own at each site, with buffers on clusters
  within 150 um below them, so that a gate's own delay no longer puts its
  flops a level behind those of a shared tap.
- Registers go to a tap site of their own slice row. A site centred on its
  pins had drawn two flops of the next row across a bank.
- Every cell takes the smallest size whose edges stay within 0.12 ns, and
  gate buffers likewise among the 4x to 16x buffers. The cells under one
  driver are then evened out in three rounds: a cell whose registers are
  more than 0.01 ns later than its siblings' median takes the next larger
  size, and an earlier one the next smaller.
- The gate taps, the APB tree, the trunk and the chains are as before.
  B0's balance now ends each chain one stage after the latest branch, as
  A0's does, and no longer sizes the tap and gate buffers to the balance
  (section 4).

3. Trials
=========

.. table:: Clock tree trials on B0's placement

   ==============================================  ========  ==============  =====
   Settings                                        Area um2  Flops ns        Skew
   ==============================================  ========  ==============  =====
   Released tree (runs 22, 23)                     26,556    2.063 to 2.274  0.212
   Script's trees, upper span 300 um               19,514    2.155 to 2.576  0.421
   and buffers above the uppers (400 um)           19,519    2.032 to 2.390  0.359
   and cells at the pin nearest the centroid       19,723    2.044 to 2.410  0.366
   Sizes from whole levels at each size            23,694    1.806 to 2.173  0.367
   Evened over whole trees, three settings         21,807    1.845 to 2.389  0.544
   Upper span 180 um, sized by edges only          19,935    1.865 to 2.095  0.229
   and evened under each driver                    21,379    1.880 to 2.150  0.270
   and sites by slice row                          21,265    1.810 to 2.065  0.254
   Uppers on even counts, no span ("final")        18,122    1.726 to 1.908  0.182
   Final, leaf span 100 um                         20,642    1.854 to 2.031  0.177
   Final, spare span 80 um                         18,469    1.725 to 1.907  0.182
   Final, not evened                               16,883    1.658 to 1.883  0.225
   Final, leaves outside a 0.09 ns window resized  18,422    1.726 to 1.938  0.212
   Final, chain cells of the 1x size               18,189    1.725 to 1.903  0.178
   Final, upper span 700 um                        18,590    1.803 to 1.968  0.165
   Final, upper span 450 um                        20,196    1.994 to 2.279  0.285
   Final, branches trimmed by their uppers' size   18,293    1.726 to 1.966  0.239
   Final, no driver sizing, chains to the latest   18,010    1.719 to 1.885  0.166
   Final, no driver sizing, one stage after (B0)   19,046    1.845 to 1.987  0.142
   and chains rounded to the nearest stage         19,031    1.852 to 2.011  0.159
   and two stages after the latest branch          19,706    1.946 to 2.088  0.142
   Tool's gated trees, script's taps               27,853    1.986 to 2.340  0.354
   and cluster span 400 um, 2x and 4x only         23,455    2.024 to 2.377  0.353
   Script's leaf buffers, tool's levels above      23,780    1.955 to 2.240  0.284
   ==============================================  ========  ==============  =====

Sizes chosen with the whole level at each size went the wrong way: with
every upper cell at the 16x size the gate buffers slowed, so each upper
seemed later at the larger size. Evening over a whole tree swung about 200
cells to and fro in every round, while cells under one driver share that
shift and settled. The tree builder, given the script's leaf buffers as
its sinks, put another leaf level of its own above them (720 cells).
Trimming a branch by its upper inverters' size moved it the wrong way as
often as not, since a larger inverter also loads the gate buffer.

4. Balance
==========

On the script's trees the branches came out of the balance 0.094 ns apart
(with the 5% derate), against 0.03 to 0.05 ns within most trees. The tap and
gate buffer sizes that the balance chose from move a branch by 0.07 to 0.2
ns a step (from the 8x to the 4x size 0.07 to 0.13 ns later, and to the
2x size another 0.09 to 0.2 ns, with the derate), and a gate
buffer sized down to the 2x size spread its tree to 0.115 ns. B0 therefore
drops ``SCHED_BALANCE_DRIVERS``, so that those buffers keep the sizes that
their edges need, and ``SCHED_BALANCE_MARGIN = 0.0``, so that every chain
ends one stage after the latest branch and has a stage to trim. That gave
0.142 ns of skew for 924 um2 more clock tree cells, most of them in the
chains.

5. Result at the clock tree stage
=================================

The B0 stage with ``flow/config_b0.mk`` gave the database of the trial
marked B0 above. The project's clock report (``make b0-clock-report``)
reads::

   clock     sinks      count   min_ns  mean_ns   max_ns  skew_ns
   clk_core  flops       5406    1.845    1.927    1.987    0.142
   clk_core  sram          10    1.443    1.454    1.466    0.023
   clk_apb   flops         84    0.431    0.842    0.937    0.505

Insertion now meets 2.2 ns with 0.21 ns to spare, and skew misses 0.1 ns.
5,255 of the 5,406 flops lie within one window of 0.1 ns. Of the other 151,
95 sit under slice 1's copy and word gates, whose branches end about 0.05 ns
early: their chains have one stage, and the 0.08 ns left under a stage is
more than one stage's trim. The rest sit under the spare taps, whose gates
spread over their sites, and the scattered trees, such as the frame counter
gate's 48 registers over 709 x 658 um. The median tree holds its registers
within 0.039 ns and the widest within 0.133 ns; the branches' middles lie
between 1.874 and 1.954 ns (1.911 to 1.941 ns from the tenth to the
ninetieth percentile). The SRAMs lead the flops' mean by 0.47 ns, as before.

.. table:: Clock tree cells at the clock tree stage (um2)

   ================================  ======  ========  ======  ========
   Level                             Before  Before    After   After
                                     cells   um2       cells   um2
   ================================  ======  ========  ======  ========
   Trunk, rows, taps, SRAM drivers   46      1,468     54      1,622
   Gate buffers                      70      1,283     70      1,515
   Balance chains                    278     3,273     204     2,357
   Tree builder's cells              1,386   20,532    73      987
   Script's leaves                   .       .         809     8,270
   Script's upper inverters          .       .         138     2,876
   Script's buffers (spare, above)   .       .         93      1,419
   Clock tree cells                  1,780   26,556    1,441   19,046
   ================================  ======  ========  ======  ========

The repair after the tree put in 298 hold buffers, against 324 with the
released tree, and left setup at +0.744 ns and hold at +0.100 ns (margin
0.1 ns) in the flow's view.

6. Layout and sign-off
======================

B0 was taken to GDS with ``make b0-gds`` in ``build/b0/sched`` and signed
off with ``signoff run signoff/sched_b0.toml -j 8``, twice:

- The first layout had the final trial's trees with the balance of runs 22
  and 23. Its sign-off gave errors in the IR check and in reading the
  netlist for the gate-level simulation, because a tree cell and its output
  wire had the same name, which a netlist can't hold (``Cannot add cell
  ctree_leaf_1``), and was stopped. The wires now take names of their own,
  and with that the layout passed every check but the record: 18.954 mW,
  setup +0.526 ns, hold +0.045 ns. The floorplan check
  and its failing case, the feed points, the scan shift, the four-state check
  of the routed netlist and the equivalence of the routed netlist with the
  B0 RTL passed on it.
- The second layout has the balance of section 4. Its sign-off passed
  every check but the record, whose figures had moved (29 passed, 623 s)::

     figures: synth_cells=33736 cell_area_um2=7.0237e+05 wire_length_um=2.6851e+06 power_mw=19.376 setup_slack_ns=0.21326 hold_slack_ns=0.053509

The second layout's worst setup path is at the slow corner in the functional
mode, and its hold at the fast corner. Its static drop is 1.10% (13.2 mV),
the scan shift mode has +1.745 ns of setup and +0.072 ns of hold, and the
sign-off's clock group draws 5.998 mW (6.462 on the layout of runs 22 and
23). The trial spare-flop ECO (``make b0-spare-eco``) first stopped on this
layout with ECO-0044: the shift repair drives ``scan_en`` to the spare gates
through an inverter, a buffer and three inverters, and the ECO stage's
tracing takes inverters in adjacent pairs only. The trial now counts
inversions through buffers and inverters in any order; the ECO stage's own
tracing, which A1's ECO uses, is unchanged. The trial ECO then passed, and
its failing case failed. The whole set of checks ran again in the clean
``make signoff`` of run 25.

7. Not done
===========

- The core clock skew of 0.142 ns still misses 0.1 ns and stays in
  ``tb/pending``. A finer trim of the balance than a chain stage, and trees
  that follow the scattered registers' placement more closely, were not
  built.
- The APB clock was not changed, and its misses stay listed.
- The trials were judged at the clock tree stage with placement parasitics;
  only the two layouts above were routed and signed off.
