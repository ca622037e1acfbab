.. ====================================================================
.. 06_register_pairing.rst : cause of the 20 retimed planner registers
.. ====================================================================

================================================
Run 6: register comparison without the exception
================================================

Run 5 left 20 planner registers under ``[[retimed]]`` in
``signoff/sched.toml``: ``u_planner.best_high[3:0]``, ``point_dwell[7:0]`` and
``point_power[7:0]``. Their next states differed from the RTL's, and the
cause was not known. The register comparison was run again on the routed
netlist of run 5 with the entry taken out of a copy of the configuration
(``signoff run ... --only rtl``). It failed as before::

   FAIL  rtl          5 of 6 items passed, 298 s
         fail registers: 20 of 5380 registers' next states differ from the
         RTL: u_planner.best_high[0], u_planner.best_high[1],
         u_planner.best_high[2], u_planner.best_high[3],
         u_planner.point_dwell[0] and 15 more

The data input of ``u_planner.best_high[0]`` in the synthesized netlist was
traced back by hand. It is a four-to-one multiplexer of the four slices'
``best_high`` flops, selected by ``origin_el[1:0]``, which is exactly the RTL's
``slice_high[origin_el[1:0] + 0]``. The logic is right, so the pairing was
examined next.

``best_high`` was declared as an unpacked array of single bits,
``logic best_high [4]``. Synthesis names element 0 as bit 0
(``u_planner.best_high[0]``). The RTL reader of the sign-off flattens the
array into a 4-bit wire with element 0 as its top bit, as a three-line test
module showed (``r[0] <= d`` became a flop on ``r[3]``). The registers were
therefore paired crosswise, row 0 against row 3 and row 1 against row 2.
``point_dwell`` and ``point_power`` read ``best_high`` through the row choice,
so their next states looked different too. The equivalence proof from reset
held every output, because it pairs the registers by function.

The fix is in the RTL. ``best_high`` and ``best_high_next`` are packed vectors
(``logic [3:0]``), which both tools number the same way. The logic is
unchanged. ``row_over`` and ``column_over`` are also unpacked single-bit
arrays, and their registers were proved in run 5, so they were left as they
are. The ``[[retimed]]`` entry is removed, and the register comparison of
run 8 is the test of the fix.

.. table:: Register comparison

   ========================  ==============  ==========
   Figure                    Before (run 5)  After
   ========================  ==============  ==========
   Registers that differ     20              see run 8
   ``[[retimed]]`` entries   1               0
   ========================  ==============  ==========
