.. ====================================================================
.. 09_designed_clock.rst : designed core clock against the stock tree
.. ====================================================================

=================================================
Run 9: designed core clock against the stock tree
=================================================

The stock tree of runs 5 and 8 was padded to its slowest gated branch. Some
of the 46 clock gates stood up to 600 um from their registers, and a buffer
every 160 um gave 24 to 31 levels and 2.6 to 2.8 ns of insertion, over a
third of the period. The tree builder also spent up to 0.11 ns of skew inside
each gated branch on purpose, and the timing repair after the tree resized
and rebuffered it.

``flow/clock_tree.tcl`` builds the core clock from the floorplan instead
(specification, section 14). Each gate is moved to the centroid of its
registers and given a buffer. A trunk of ``sg13g2_buf_16`` runs from the pin
up the column's spine to a row buffer at each channel mouth, with east-row
and gate-row buffers and 24 taps. The branches are balanced by buffer chains,
the SRAM clock pins are driven 0.5 ns ahead of the registers, and every core
clock cell is held as built. The tree builder's skew bound went from 0.15 to
0.03 ns and its buffer distance from 160 to 500 um.

The design was first tried on run 5's placement, at the clock tree and
global route, in two rounds. The first trials came out 2.4 to 2.9 ns with
branches over 1 ns apart, because the builder balances each listed net on its
own, which led to the explicit balance chains. Repair after the tree then
pulled the flops 0.656 ns apart, which led to holding the tree's cells. The
comparison on run 5's placement is given in the table below.

.. table:: Clock structure on run 5's placement

   ===================================  ====================  ====================
   Figure                               Stock tree            Designed tree
   ===================================  ====================  ====================
   Flop insertion, min / max            2.571 / 2.658 ns      2.054 / 2.143 ns
   Flop skew                            0.087 ns              0.089 ns
   SRAM arrival                         2.542 to 2.583 ns     1.638 to 1.660 ns
   Hold buffers, tree and global route  914 + 568             169 + 103
   Setup WNS, tree / global route       +0.665 / +0.557 ns    +0.713 / +0.801 ns
   Clock slew at sinks, global route    0.089 ns              0.055 ns
   Clock cells and their area           1,706, 22,736 um2     1,402, 41,867 um2
   Global route overflow                107 edges, 174        128 edges, 198
   ===================================  ====================  ====================

The designed tree was then built on run 8's synthesis and placement, routed,
and judged by the sign-off (``--only slack,clocks,electrical``)::

   PASS  electrical   19 of 19 items passed, 141 s
   PASS  slack        39 of 39 items passed, 142 s
   PASS  clocks       16 of 16 items passed, 277 s
   figures: period_ns=7.142 setup_slack_ns=0.15648 hold_slack_ns=0.074426

.. table:: Stock and designed tree on the same placement (runs 8 and 9)

   ==============================  ==================  ==================
   Figure                          Run 8, stock        Run 9, designed
   ==============================  ==================  ==================
   Flop insertion, min / max       2.718 / 2.811 ns    2.040 / 2.140 ns
   Flop skew                       0.093 ns            0.100 ns
   SRAM arrival                    2.681 to 2.741 ns   1.615 to 1.636 ns
   Hold buffers, tree step         900                 249
   Sign-off setup, slow            +0.085 ns           +0.156 ns
   Sign-off hold, fast             +0.056 ns           +0.074 ns
   Sign-off clock check            fail, slew          pass
   ==============================  ==================  ==================

The designed tree is kept. It is better in insertion, hold buffers, setup,
hold and clock slew. It is not better in skew, which stays at about 0.1 ns
because the balance moves in steps of about 25 ps and the widest gated
branch (157 flops over 770 um) spreads by 0.07 ns, and it takes twice the
clock-cell area, 19,000 um2 more, of which the saved hold buffers return
about 12,000 um2. The worst setup path is now the age macro's read into its
capture flop (``u_age.u_macro.u_macro`` to ``u_age.u_macro.q[19]``), and the
worst hold at the fast corner is the write data of slice 0's bank A. The
three sanity errors of the script (FLW 80 to 82) were not tried on a bad
floorplan.
