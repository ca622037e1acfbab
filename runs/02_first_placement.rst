.. ====================================================================
.. 02_first_placement.rst : next-address stage across the column
.. ====================================================================

=================================================
Run 2: first placement and the next-address stage
=================================================

The first RTL (32 candidates) was placed on the planned floorplan with scan
flops and spares, without setup repair. Detailed placement gave a WNS of
-3.36 ns and a TNS of -892.2 ns. The worst path was the last stage of the
decision loop::

   Startpoint: u_planner.best_key[0][12]$_DFF_P_
   Endpoint:   g_slice[3].u_slice.u_bank_a.u_macro (A_ADDR[3])
   ...
   10.71   data arrival time
    7.34   data required time
   -3.36   slack (VIOLATED)

The path ran from the planner's four row bests through the four-way compare
and the select of the next window's bank address, then across the macro
column to the top slice, about 600 um away, with 1.3 ns slews on the long
nets. The plan had one cycle for the compare, the select and that wire.

Fix (run 3): each slice's row best leaves at edge 6, and every unit that
drives a macro address registers its own copy of the four row bests at
edge 7, so the long wires have the cycle from edge 6 to 7 to themselves and
the compare and select from edge 7 to 8 stay inside each unit.

Also seen in this run: the scan swap rebuilt every flop and lost the timing
exceptions that named them, so the crossings were timed as single-cycle
paths (-2.48 ns on ``u_core_reset.stage[1]`` to the bridge's synchronizer).
The swap now reads the constraints again.
