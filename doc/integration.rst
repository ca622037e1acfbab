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

2. Clocks and resets
====================

The block needs the clocks and resets in the table below.

.. table:: Clocks and resets

   ==============  ==================================================================
   Port            Requirement
   ==============  ==================================================================
   ``clk_core``    140 MHz, 7.142 ns; 40 ns in scan shift
   ``clk_apb``     50 MHz, 20 ns, asynchronous to ``clk_core``; 40 ns in scan shift
   ``rst_core_n``  Active low, asynchronous assertion, at least 100 ns long with
                   both clocks running
   ``rst_apb_n``   Active low, asynchronous assertion, at least 60 ns long with
                   ``clk_apb`` running
   ==============  ==================================================================

The clock trees inside the block have the insertion delays given in the
table below, at the slow corner without derates (run 5). The chip's clock
tree is balanced to these.

.. table:: Insertion delay

   ============  ==========  ==========  ========
   Clock         Minimum     Maximum     Skew
   ============  ==========  ==========  ========
   ``clk_core``  2.542 ns    2.658 ns    0.116 ns
   ``clk_apb``   0.323 ns    0.329 ns    0.006 ns
   ============  ==========  ==========  ========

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
at 0. ``path_sync`` is a one-cycle pulse in ``clk_core``.

4. Power
========

The block has one supply pair, ``VDD`` and ``VSS``, on TopMetal1 straps
2.2 um wide at a pitch of 75.6 um that run the full height of the block.
TopMetal2 is left to the chip. The block assumes that the chip runs
horizontal TopMetal2 straps of each net at a pitch of 75.6 um across it and
joins them to the block's TopMetal1 straps with vias at every crossing. The
static drop inside the block is held to 3% of the supply with those crossings
as the only sources, so the chip's own drop down to TopMetal2 comes on top of
it and must be budgeted by the chip.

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
cells and layers below Metal1. Its two additions, the elevation-step halving
after a reversal and the sticky ``UNDERRUN`` flag with its enable, are given in
the interface specification, sections 5.3, 7 and 8.
