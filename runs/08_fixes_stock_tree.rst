.. ====================================================================
.. 08_fixes_stock_tree.rst : rebuild with the pairing and via fixes
.. ====================================================================

=============================================
Run 8: rebuild with the pairing and via fixes
=============================================

The block was built again from synthesis to GDS with the packed
``best_high`` of run 6 and the Metal1 via setting of run 7, on the stock
clock tree of run 5. The sign-off's register comparison, routing, slack and
clock checks were run on it (``--only rtl,routing`` and
``--only slack,clocks``).

The first try set the via option for the pin access at global route too. It
stopped there::

   [ERROR DRT-0073] No access point for _30849_/A (sg13g2_nand4_1). 583 pins
   have none (sg13g2_nand4_1/A FN: 150, ... S: 128).

The nand4 cell's ``A`` pin has no room for a via inside it, so the setting was
moved into the hook ahead of detailed routing alone, where the router keeps
the via inside the pin only where it can. The build then ran to GDS with no
router violation and no net with the patch pattern of run 7. Synthesis of the
changed RTL gave 34,615 cells against 34,563 before.

Both fixes held::

   PASS  rtl          7 of 7 items passed, 361 s
   PASS  routing      6 of 6 items passed, 239 s

The clock check failed on one spare flop's clock pin, whose leaf the stock
tree had left with a slow edge::

   FAIL  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 163.69 ps (at most 150),
         spare_037_sdfrbpq_1_1/CLK; 2 of 5485 pins over
   figures: setup_slack_ns=0.085303 hold_slack_ns=0.05582

The worst setup path was again the age term into the score (edge 4 to 5),
from ``u_age.u_macro.q[14]`` to ``g_slice[0].u_slice.partials[33]``, with an
``sg13g2_a22oi_1`` driving 126 fF at a 1.6 ns edge on the way. The clock report
read 2.681 to 2.811 ns of insertion and 0.130 ns of skew for ``clk_core``, and
the tree step inserted 900 hold buffers. These figures are the stock tree's
baseline for run 9, on the same synthesis and placement.
