.. ====================================================================
.. verification.rst : testbench runs, coverage and mutants
.. ====================================================================

==================================
Gislaved-SCHED verification
==================================

1. Testbench
============

The top-level testbench (``tb/sched_tb.sv`` with ``tb/sched_check.sv``) was
written from the interface specification, apart from the RTL. It compares the
planned point stream with a decision-by-decision reference model
(``model/sched_model.sv``) and checks the specification's bounds at the
ports. Where a swap or a register write can take effect at more than one
decision, the checker keeps every model state that still agrees with the
points seen, within the specification's bounds, and fails when none is left.
The grid cannot be read back, so the ingest is checked through the points
planned over it (for example ``THRESHOLD = 1`` shows in the dwell and power
fields whether a visited cell is raised).

The runs are given in the table below. Each run is named by its plusargs and
starts with hand-worked model cases (a window at the grid corner, a tie, a
fallback, stopping at an edge, a reversal, aging, clipping).

.. table:: Bench runs

   ======================  ====================================================================
   Run                     Checks
   ======================  ====================================================================
   ``test=workload``       6,002 points against the model with records arriving and 13 swaps;
                           eight cycles between points; prints ``FIGURE cycles_per_point``
   ``test=mixed``          Seeds 1 and 2: every look-ahead, box size and clip side, off-grid
                           boxes, ignored kinds, frame ends, swaps while planning, register
                           writes while running, random ``path_ready``
   ``test=window``         Every window origin phase (``az0 mod 8``, ``el0 mod 4``), eight
                           cycles a decision (DR-1)
   ``test=edges``          Each grid edge at full speed for every ``ACC_AZ`` and three slew
                           settings; slew and acceleration on every point; no ``NO_CANDIDATE``
                           without a register change; no halving after a reversal in A0
                           (DR-4, R-1, R-2)
   ``test=sync``           ``path_sync`` at 48 offsets into bursts of 16 x 16 boxes, before a
                           frame end, during a drain and a clear, twice in a row; swap and
                           ``trk_ready`` bounds (DR-2)
   ``test=queue``          Exactly 258 points held, drain, empty, underrun count and its
                           saturation, ``SUBFRAMES`` wrap
   ``test=regs``           Reset values, masks, read-only and unmapped registers, errors,
                           write-1-to-clear with the event winning, ``apb_irq``, a status bit
                           set as its enable clears (DR-6)
   ``test=reset_core``     Core reset alone in traffic, an access in the first cycle after it,
                           and the reset at 64 offsets of a read and of a write (DR-3, R-3)
   ``test=reset_apb``      APB reset alone, idle and at 12 offsets of a read and a write, the
                           core checked throughout, an access at once after it
   ``test=reset_both``     Both resets at 100 ns and 60 ns from a busy state, three times
   ``test=reset_sweep``    Both resets at 40 steps of 5 ns around a write
   ======================  ====================================================================

All twelve runs pass under Verilator in the sign-off's bench check (16 of 16
items, ``signoff run signoff/sched.toml --only lock,design,bench``), and the
workload gives 8.000 cycles a point. Together the runs take about 8 s after a
build of about 75 s.

2. Coverage and mutants
=======================

The sign-off's coverage and mutant checks gave the figures in the table
below (``--only coverage,mutants``, on the RTL of the same commit as this
document).

.. table:: Coverage and mutants

   ==========================  ==========  =========
   Figure                      Result      Bar
   ==========================  ==========  =========
   Lines                       99.5%       90%
   Branches                    99.0%       90%
   Mutants, all modules        26 of 30    26 of 30
   Mutants, control logic      18 of 20    14 of 20
   ==========================  ==========  =========

The lines not reached are the upper halves of ``POINTS`` and ``RECORDS``,
which need 65,536 events, and one arm of the planner's row range test. Six
mutants survive, and are open weaknesses of the bench:

- Three show only with ``scan_mode`` at 1: a clock gate's test input stuck at
  0, the APB reset bypass inverted, and an SRAM enable that ignores
  ``scan_mode``. The specification gives no functional behaviour in test
  mode, so the bench runs with ``scan_mode`` at 0. The scan shift check of
  section 4 covers shifting, not these three.
- One changes the row group of window row 3 in slice 0, which the window's
  placement at the bottom edge of the grid seems never to use.
- One removes the reset of the register file's ``answered`` flop, which the
  running clock clears during a reset of the minimum length.
- One removes the queue's bypass into an empty output register, which only
  delays a point by a few cycles within the specification's bounds.

3. Four-state check
===================

``make xcheck`` runs a short four-state simulation of the RTL from an
unknown start with both resets at their minimum lengths and checks that no
control output (``trk_ready``, ``path_valid``, ``apb_ready``, ``apb_slverr``,
``apb_irq``, ``scan_out``) is unknown from the middle of the reset on. It
passes. ``make xcheck-fault`` plants a fault from ``tests/cases/xcheck_bad``
(the queue's output valid flops kept through the reset) and the check fails
on it, as it must. The check has not yet been run on a netlist.

4. Scan shift check
===================

``make scan-shift`` shifts a pseudo-random sequence through all twelve
chains of the routed netlist in ``shift`` mode with the simulator and the
kit's cell models, and finds for each chain the one delay at which
``scan_out`` repeats ``scan_in``. Every chain matched the layout's chain list
(491 or 492 flops, 84 on the APB chain). ``make scan-shift-fault`` skips one
flop of chain 5 in a copy of the netlist, and the check fails on it.

5. Gate level
=============

The sign-off's gate-level check ran every bench run on the synthesized and
the routed netlists from three random starts and from all ones, and passed
(24 of 24 items, run 5).

6. Not run yet
==============

A four-state check of a netlist (only the RTL is checked), and an A1 bench.
