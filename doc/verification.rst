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
fallback, stopping at an edge, a reversal, aging, clipping). The sign-off
takes at most twelve runs, so ``+then=NAME`` runs a second test in the same
simulation after the first.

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
                           cycles a decision (DR-1); first one decision for each of the 36
                           scorers in which a carry of the age sum from bit 0 through bits
                           1 to 4 decides the point
   ``test=edges``          Each grid edge at full speed for every ``ACC_AZ`` and three slew
                           settings; slew and acceleration on every point; no ``NO_CANDIDATE``
                           without a register change; no halving after a reversal in A0;
                           window row 3 taken at the bottom edge with rows 44 to 47 raised
                           (DR-4, R-1, R-2)
   ``test=sync``           ``path_sync`` at 48 offsets into bursts of 16 x 16 boxes, before a
                           frame end, during a drain and a clear, twice in a row; swap and
                           ``trk_ready`` bounds (DR-2)
   ``test=queue``          Exactly 258 points held, drain, empty, underrun count and its
                           saturation, ``SUBFRAMES`` wrap, ``RECORDS`` carried into its upper
                           half after a pause at 0xFFFF with an APB reset in the pause; a core
                           reset alone and both resets in traffic with ``RECORDS`` at 0xFFFF
                           and records waiting, a read in the first cycle after each, and
                           the count from 0 after them; the first point after a core reset
                           exactly ten cycles after ``trk_ready`` rises
   ``test=regs``           Reset values, masks, read-only and unmapped registers, errors,
                           write-1-to-clear with the event winning, ``apb_irq``, a status bit
                           set as its enable clears (DR-6), and a ``SYNC_MISSED`` event in
                           cycle n or later of a write of 1 to its bit, at five phases of the
                           two clocks, which must stay set
   ``test=reset_core``     Core reset alone in traffic, an access in the first cycle after it,
                           and the reset at 64 offsets of a read and of a write (DR-3, R-3)
   ``test=reset_apb``      APB reset alone, idle and at 12 offsets of a read and a write, the
                           core checked throughout, an access at once after it
   ``test=reset_both``     Both resets at 100 ns and 60 ns from a busy state, three times
   ``test=reset_sweep``,   Both resets at 40 steps of 5 ns around a write. Then test mode:
   ``then=test_mode``      registers, ``apb_irq`` after an APB reset, a core reset with
                           ``clk_core`` stopped just after the core took a read, with
                           ``RECORDS`` at 0xFFFF, and the next read answered only once served,
                           records that change no cell and count from 0, and a frame loaded
                           before test mode planned after it
   ======================  ====================================================================

All twelve runs pass under Verilator in the sign-off's bench check (16 of 16
items, ``signoff run signoff/sched.toml --only design,bench``), and the
workload gives 8.000 cycles a point. Together the runs simulate 4.71 ms of
operation in about 6.4 s (the check's ``rtl_simulation_s``, on a shared
machine), and the whole check takes about 62 s with its build. The queue run
is the longest (1.53 ms), because it takes ``RECORDS`` to 0xFFFF three times,
and the test-mode run takes it there once more.

2. Coverage and mutants
=======================

The sign-off's coverage and mutant checks gave the figures in the table
below, in the whole sign-off of run 35. The first mutant draw is the one
that CI runs. A second draw (``--seed 2``) was taken to find what the first
one leaves, and its figures are those of ``signoff run signoff/sched.toml
--only mutants --seed 2`` with the register and ``RECORDS`` tests of
section 1.

.. table:: Coverage and mutants of A0

   ================================  ==========  =========
   Figure                            Result      Bar
   ================================  ==========  =========
   Lines                             99.8%       90%
   Branches                          99.3%       90%
   Mutants, all modules              28 of 30    26 of 30
   Mutants, control logic            20 of 20    14 of 20
   Second draw, all modules          28 of 30    26 of 30
   Second draw, control logic        19 of 20    14 of 20
   ================================  ==========  =========

The lines not reached are the upper half of ``POINTS``, which needs 65,536
points, and one arm of the planner's row range test. The other revisions
reach 99.8% of their lines and 99.3% of their branches, with the same lines
missed (run 35).

The test-mode run catches the three mutants that show only with
``scan_mode`` at 1 (the APB reset bypass inverted, the ``answered`` flop of
the register file without its reset, and an SRAM enable that ignores
``scan_mode``). The queue run catches the removed bypass into an empty output
register through the exact delay of the first point. Two mutants of the
first draw survive, and no test at the ports can see either. The sign-off's
mutant check judges at the ports only, so it still counts both as
survivors. Each is answered outside it, by a project check or proof:

- The test input of the planner's tables clock gate stuck at 0. In test mode
  that gate then passes only the edges it passes in functional mode, so the
  planner's pipeline registers hold values that section 12 of the interface
  specification leaves undefined. Every decision after test mode reloads them
  in its second cycle. Only the scan chains show the difference, and the RTL
  ties ``scan_out`` low because the layout stitches them. The scan gate
  check of section 4 fails on this mutant: the gate's test input is then on
  neither scan port, and the gate can stop its clock in shift.
- Bit 2 of the row group of window row 3 in slice 0 stuck at 0. Window row 3
  is legal only with the window held at the bottom edge (``el0 = 60``), where
  it is row 63. The next window then starts at row 60 again, and slice 0
  serves that row, three rows above the position, which the one-row
  elevation acceleration limit never allows. The wrong row group is read only
  for candidates that can never be taken. The edges run takes window row 3 at
  the bottom edge 991 times, with rows 44 to 47 raised so that a read of the
  wrong row group would change a score that counted. ``make row-group-proof``
  proves this reason, as given below.

The row group proof runs on the sources of each revision (A0, A1, B0 and C0)
in functional mode, with ``scan_en`` and ``scan_mode`` at 0, from a reset.
Yosys elaborates each unit with its clock gates taken as load enables of
their registers, and the bank macros' outputs left free. The proof has the
three parts given in the table below.

.. table:: Parts of the row group proof

   ================  ===========================  ==================================================
   Part              Engine                       What is proved
   ================  ===========================  ==================================================
   Planner           SymbiYosys, ``abc pdr``      A copy of ``sched_planner`` holds the mutant's row
                                                  group of slice 0 beside its own ``group[0]``, on
                                                  the same gate. In phase 2 of every decision in
                                                  which the two differ, ``row_legal[0]`` is 0.
   Slice, each       SymbiYosys, ``abc pdr``      The key that a slice gives the planner in phase 6
   of four                                        is legal only where its ``row_legal`` is 1.
   Choice of four    Yosys ``sat``                ``row_hot``, as the planner, the slices and the
                                                  age unit form it from ``sched_select``, is the
                                                  same whatever the score bits of an illegal key.
   ================  ===========================  ==================================================

The planner part assumes what the slice part proves, and the slice part
assumes that the decision phases shift by one each cycle outside reset and
that ``row_legal`` changes only after phase 1, which the planner part
asserts. Both sequential parts are unbounded proofs.

The rest follows from the structure. Slice 0 reads its plan copy at
``plan_addr[7:0]`` in the cycle before phase 0, unless the previous decision
ends in that cycle, and in phase 0. The planner's ``group`` changes only at
the end of phase 7 or at a load, so these reads use the row group that phase
2 of the same decision sees. What is read reaches only ``word0``,
``window``, the scorers' ``base`` and ``high``, ``partials`` and ``high``,
and through ``candidate_keys`` the score bits of ``best_key`` and the
slice's ``best_high``, ``best_column`` and ``best_word0``. The legal bit of
every candidate is ``legal_copy``, which is ``column_legal & row_legal``, so
``best_key[12]`` of slice 0 is 0 whatever was read. The planner, the slices
and the age unit use a slice's key, column, high and word only through
``row_hot``, which the third part shows unchanged. A read at another address
changes no memory. The mutant's ports therefore equal the design's in
functional mode. Test mode is outside the proof, because the planner loop's
gates then pass every edge and section 12 of the interface specification leaves the
planner's points undefined.

The three parts of the four revisions take 65 s with four jobs (``make
row-group-proof``): 33 to 43 s for each planner, 4 to 6 s for each slice and
under a second for each choice. ``make row-group-proof-fault`` fails each
part on a planted case (``tests/cases/row_group_proof_bad``): the planner
with bit 2 of window row 2's term cleared in place of row 3's (a
counterexample at step 13), a slice whose candidates ignore the row mask
(step 6), and a select that ranks the scores alone.

Neither the scan gate check nor the row group proof changes the RTL or the
bench, so the sign-off's mutant check still counts both survivors. The
second draw, run again on the bench of section 1 (``signoff run
signoff/sched.toml --only mutants --seed 2``, 265 s), catches 28 of 30 and
19 of 20, with survivors 10, 26 and 92.

The second draw left five survivors at first. The queue run now catches
mutant 20, the carry flag of ``RECORDS`` loaded in every cycle instead of at
each record. The flag is set as the low half reaches 0xFFFF
and must hold until the next record carries into the upper half. Loaded in
every cycle it falls again one cycle later, so the carry is lost unless the
next record follows at once. The queue run therefore sends ignored records
up to 0xFFFF, pauses for 20 cycles and sends 40 more, while its underrun
count saturates, and then reads ``RECORDS``.

The regs run now catches mutant 91, ``~ack`` stuck at 1 in the access term
of the register file. The register file then takes a transfer again in every
second ``clk_core`` cycle until it sees the request fall, two cycles after
``apb_ready`` rises, so a repeated write of 1 to ``INT_STATUS`` clears an
event that came after cycle n. The run writes 1 to ``SYNC_MISSED`` and
places a ``path_sync`` pulse so that the event cycle begins on the third to
the twelfth ``clk_core`` edge after the request rises, with the request at
five phases of the core clock. Cycle n begins on the second or third edge,
so every such event falls in cycle n or later and must leave the bit set
(interface specification, section 8). The mutant clears it with the event on
the third edge at every phase, for example ``INT_STATUS 0x00000000 slverr 0
after a W1C write with the sync-missed event on clk_core edge 3 after the
request``.

Three mutants of the second draw survive on A0, and no test at the ports
can tell them from the design:

- Mutant 10, the test input of slice 3's score clock gate inverted. In
  functional mode the gate then passes every edge, so the score registers
  load in every cycle and not only at the end of the fifth cycle of a
  decision. Their only reader is the row's best register, which loads one
  cycle later and so still takes the scores of that cycle. In test mode the
  gate passes only the functional edges, which changes only pipeline
  registers that section 12 of the interface specification leaves
  undefined, as with the planner's tables clock gate above. The scan gate
  check of section 4 fails on this mutant as well, and the mutant check
  still counts it as a survivor.
- Mutant 26, the constant of the fallback's lower elevation clamp
  (``fall_target_el < 0``) changed to 1. For a target of row 0 both arms
  give row 0 and the same step, so no state changes. The sign-off's proof
  ran out of time on it. ``make clamp-proof`` proves the planner equal to a
  copy with the constant changed, on A0 and on A1, with Yosys's
  ``equiv_make``, ``equiv_simple`` and ``equiv_induct`` over two cycles
  (``scripts/proofs/planner_equiv.tcl``). ``make clamp-proof-fault`` changes
  the constant to 2 instead, which clamps a target of row 1, and the proof
  fails on it (8 cells unproven), as it must.
- Mutant 92, ``~wen_a`` stuck at 1 in the capture enable of slice 0's bank
  A. The capture register then also loads after a write. The macro's output
  holds through a write, since ``A_REN`` is low, so the load repeats the
  last read, which the register already holds. The two differ only after a
  core reset that falls between a read and its capture, and then only until
  the bank is next read. The clear after reset runs in that time, and
  neither the planner nor the ingest uses the register before its own read
  of the bank. In test mode the capture gate passes every edge, so the
  register follows the macro output with or without the mutant. The mutant
  was simulated beside the design on the same inputs, outside the bench,
  in the twelve runs and in 40 core resets placed in the cycle in which
  slice 0's bank A captures a read. After one of those resets the two
  capture registers differed for 642 cycles, until the planner's first read
  of the bank, and no port differed in any cycle. In the other 39 the read
  returned what the register already held.

3. Four-state check
===================

``make xcheck`` runs a short four-state simulation of the RTL from an
unknown start with both resets at their minimum lengths and checks that no
control output (``trk_ready``, ``path_valid``, ``apb_ready``, ``apb_slverr``,
``apb_irq``, ``scan_out``) is unknown from the middle of the reset on. It
passes. ``make xcheck-fault`` plants a fault from ``tests/cases/xcheck_bad``
(the queue's output valid flops kept through the reset) and the check fails
on it, as it must.

``make xcheck-netlist`` runs the same bench on the routed netlist with the
kit's cell and SRAM models and no timing. It passes on the A0 and A1
netlists of runs 10 and 12. ``scan_out`` is printed there and not judged,
because the specification leaves it undefined in functional mode and ten of
the twelve chains end on a data flop that the RTL leaves without reset
(chains 8 and 11 end on flops with a reset and read 0). ``make
xcheck-netlist-fault`` ties the reset pin of the flop behind ``path_valid``
high in a copy of the netlist, and the check fails on it (``XCHECK FAIL``).
The fault shows only until the first transfer makes ``path_valid`` known.

Interrupt events across core resets
-----------------------------------

``make reset-events`` runs a directed four-state bench
(``tests/reset_events/sched_reset_events_tb.sv``) on the RTL of A0, A1, B0
and C0 (D0's RTL is B0's), from unknown flops and memories. It holds the
reset rules of the interface specification for the interrupt events at the
ports: all registers reset on ``rst_core_n`` (section 8), a core reset alone
clears every register and both resets leave the block as after power-up
(section 10), and a ``path_sync`` pulse before the core has left reset is
ignored. Every read is compared in four states, and after each reset
``apb_irq`` is watched for 12 ``clk_apb`` cycles with every event enabled.
Its eleven cases are:

- power-up, both resets low before the first clock edge: ``INT_STATUS``
  and ``SUBFRAMES`` read 0 and ``apb_irq`` stays 0;
- a ``path_sync`` pulse with no reset, with the frame not complete: it
  sets ``SYNC_MISSED`` (0x2), counts 1 in ``SUBFRAMES`` and raises
  ``apb_irq``, and a write of 1 clears it. This shows that the pulse
  reaches the core;
- a core reset asserted 0.5, 1.5, 3.0, 5.0 and 6.54 ns after the
  ``clk_core`` edge that takes a ``path_sync`` pulse (inside that cycle),
  and 8.14 and 15.28 ns after it (in the next two cycles), then
  ``INT_STATUS`` and ``SUBFRAMES`` read 0 and ``apb_irq`` stays 0 once
  the clear after the reset has ended;
- both resets asserted 1.0 ns after that edge, with the same reads;
- ``path_sync`` high from the cycle before a core reset until 20 ns before
  its release, with the same reads.

The resets last 200 ns, twice the specification's minimum, and
``clk_core`` runs at A0's period (7.142 ns) on every copy. The bench
passes on all four RTL copies (``RESET EVENTS PASS: 11 cases``, run 40).

``make reset-events-fault`` removes the reset of the frame sequencer's
sync-missed event flop (``tests/cases/reset_events_bad``) in A0's RTL and in
B0's, which C0 and D0 share, and the check must fail on each, with a miss in
the power-up case and a miss of ``INT_STATUS`` 0x2 after a core reset. It
catches the fault in 8 of the 11 cases on both copies (run 40). After
power-up ``INT_STATUS`` reads ``0x0000000X`` and ``apb_irq`` is unknown.
After each reset asserted inside the cycle that takes the pulse, after both
resets and after the held pulse, ``INT_STATUS`` reads 0x2 and ``apb_irq``
is 1. The resets in the next two cycles pass with the fault, since the flop
has already loaded 0 by then.

This bench is outside the sign-off's bench runs of ``design.json``, so the
sign-off's coverage and mutant figures of section 2 do not count it. In a
two-state simulation the power-up case shows the fault only when the flop
starts at 1. The cases after a ``path_sync`` pulse do not depend on the
start state.

4. Scan checks
==============

``make scan-shift`` shifts a pseudo-random sequence through all twelve
chains of the routed netlist in ``shift`` mode with the simulator and the
kit's cell models, and finds for each chain the one delay at which
``scan_out`` repeats ``scan_in``. Every chain matched the layout's chain list
(490 or 491 flops, 86 on the APB chain, run 10), on A0 and on A1, whose
spare flops sit in the chains from the start. ``make scan-shift-fault`` skips one
flop of chain 5 in a copy of the netlist, and the check fails on it.

``make scan-gates`` holds the clock gates of the A0 RTL to the scan rule of
the specification, and ``a1-scan-gates``, ``b0-scan-gates`` and
``c0-scan-gates`` do the same on the other revisions. Yosys elaborates the
whole block with the cells and macros as black boxes and finds every
``sg13g2_slgcp_1`` by query. The SCE pin of each gate must be the net of
``scan_en`` for the gates in the specification's table of B0's new gates
(section 15), and of ``scan_mode`` for every other gate, with no logic
between. Each gate is then taken as the OR of its GATE and SCE pins, and a
SAT proof on that term's cone, with every register and macro output free,
shows it true with ``scan_en`` and ``scan_mode`` at 1 (shift) for every gate,
and with ``scan_en`` at 0 and ``scan_mode`` at 1 (test mode) for the gates on
``scan_mode``. The gates on ``scan_en`` follow their enables in test mode. The
results are given in the table below.

.. table:: Scan gate check

   ========  =====  ==============  ============  ==========  ==============
   Revision  Gates  On scan_mode    On scan_en    Open in     Open in test
                                                  shift       mode
   ========  =====  ==============  ============  ==========  ==============
   A0        46     46              0             46          46 of 46
   A1        46     46              0             46          46 of 46
   B0        70     46              24            70          46 of 46
   C0        70     46              24            70          46 of 46
   ========  =====  ==============  ============  ==========  ==============

Each revision takes about a second, and the four with the failing cases
about 11 s. The spare gates of B0 and C0 are added by the layout and are not
in the RTL. The B0 and C0 floorplan checks hold their test input on
``scan_mode`` and their enable on ``scan_en``, so they pass every edge in
shift and in test mode. ``make scan-gates-fault`` applies mutant 0 of the
first draw and mutant 10 of the second (section 2) to copies of the A0 RTL
(``tests/cases/scan_gates_bad``). The check fails on each with these lines,
among others:

.. code-block:: text

   SCAN GATES FAULT: u_planner.u_tables_gate.u_cell SCE on neither scan port, specified scan_mode
   SCAN GATES FAULT: u_planner.u_tables_gate.u_cell can stop the clock in shift (scan_en 1, scan_mode 1)
   SCAN GATES FAULT: g_slice[3].u_slice.u_score_gate.u_cell SCE on neither scan port, specified scan_mode
   SCAN GATES FAULT: g_slice[3].u_slice.u_score_gate.u_cell can stop the clock in shift (scan_en 1, scan_mode 1)

5. Gate level
=============

The sign-off's gate-level check ran every bench run, the test-mode run and
the new cases of the queue and edges runs included, on the synthesized and
the routed netlists from three random starts and from all ones, and passed
(24 of 24 items) on A0 in run 10 and on the A1 netlists in run 12. With
the carry cases of the window run, the ``RECORDS`` reset cases of the queue
and test-mode runs and the ``SYNC_MISSED`` case of the regs run, it passed
again (24 of 24 items) on the netlists of A0, A1, B0 and C0 in run 35.

6. A1 bench
===========

The A1 patches in ``eco/`` carry the bench changes with the RTL changes, and
switch the reference model to A1. The bench keeps at most 12 runs, so each
A1 test runs after an A0 run in the same simulation (``+then``): the edges
run goes on with ``clamp``, and the regs run with ``underrun``.

The clamp run drives steps +1, 0, -1 with ``MAX_EL_STEP`` at 2 and checks
that the next step is at most 1, and covers reversals after one and after
several zero steps, in both directions, at the top and bottom rows, during
the fallback, and no halving without a reversal. A reversal straight from +1
to -1 cannot occur, because consecutive elevation steps differ by at most
one row, and the halving changes a point only with ``MAX_EL_STEP`` from 1 to
3. The underrun run sets the flag by an underrun cycle, checks that it
stays, clears it as the register map says, raises the interrupt only with
its enable, sets and clears in one cycle, and takes the flag across a core
reset and an APB reset. A write of 1 to ``UNDERRUN`` is followed by one
underrun cycle in the first ``clk_core`` cycle after ``apb_ready`` rises, at
nine phases of the two clocks, and the flag must then read 1, since the core
has taken the write before the bridge answers. The workload still measures
8.000 cycles a point.

On the A1 RTL the sign-off's design and bench checks pass (14 of 14 and 16 of
16), and the patched bench fails on the A0 RTL in the new runs (for example
``INT_STATUS after one underrun cycle ... 0x0, expected 0x8``). Each patch
alone passes its own bench. Of 13 mutants of the new A1 logic made by hand,
11 were caught. The direction flop loaded one cycle early is equivalent,
because the step only changes in the last cycle of a decision. A clear of
``UNDERRUN`` that wins over an event in the same cycle survives: its
one-cycle dip of the core interrupt falls between ``clk_apb`` edges at 140
and 50 MHz, and a single event cannot be placed against the clear cycle from
the ports.

The sign-off's mutant check gave the figures in the table below on the A1
RTL, the first draw in the whole sign-off of run 35 and the second with
``--seed 2`` on the same sources. Both draws are those of section 2.

.. table:: Mutants of A1

   ================================  ==========  =========
   Draw                              Result      Bar
   ================================  ==========  =========
   First draw, all modules           28 of 30    26 of 30
   First draw, control logic         20 of 20    14 of 20
   Second draw, all modules          28 of 30    26 of 30
   Second draw, control logic        19 of 20    14 of 20
   ================================  ==========  =========

Every survivor of either draw on A1 lies in A0 logic, and each is answered
by a test, by a check or proof outside the bench, or by the written reason in
section 2, as the table below gives. The mutant check still counts those
answered outside the bench as survivors.

.. table:: Survivors of the A1 draws

   ======  ======  ==============================================  ==============================
   Draw    Mutant  Change                                          Answer
   ======  ======  ==============================================  ==============================
   First   0       Test input of the planner's tables clock gate   ``make scan-gates`` fails on
                   stuck at 0                                      it, section 4
   First   1       Bit 2 of the row group of window row 3 in       Proved without effect,
                   slice 0 stuck at 0                              ``make row-group-proof``
   Second  10      Test input of slice 3's score clock gate        ``make scan-gates`` fails on
                   inverted                                        it, section 4
   Second  20      Carry flag of ``RECORDS`` loaded in every       Caught by ``test=queue``
                   cycle
   Second  26      Lower elevation clamp of the fallback against   Proved equal, section 2
                   row 1
   Second  91      Register file takes a request again while its   Caught by ``test=regs``
                   acknowledge is high
   Second  92      Bank A of slice 0 captures its output after     Reason, section 2
                   a write
   ======  ======  ==============================================  ==============================

7. Flow script cases
====================

The clock tree script (``flow/clock_tree.tcl``) finds the slices of the bank
column from the SRAM macros on ``clk_core`` by their instance names. It stops
with FLW 80 unless four slices have a bank A and four have a bank B. ``make
clock-tree-fault`` takes both banks of slice 2 out of one copy of the placed
database, and bank B of slice 2 alone out of another
(``tests/cases/clock_tree_bad``). It runs the script on each with the
libraries, constraints and tree settings of the clock tree stage, and passes
only when the script exits with an error and its log holds the FLW 80
message. On the placed database of release 1.0 the script stopped on both
copies with exit status 1 (``found 3`` and ``found 4``, because the message
counts the A banks alone). On the unchanged database it ran to the end and
printed the same taps and balance as the clock tree stage of that build.

The script counts names and checks no position. A copy with the banks of
slice 1 swapped, so that bank A lies below bank B, ran to the end without a
message and put that slice's channel tap on the edge of the bank below. By
the script's text, which was read and not run for these, a channel narrower
or wider than planned, the two banks of a slice apart and a slice moved out
of the column are not caught either. The floorplan check holds the order
and orientation of the banks, the count of macros and each channel's
minimum height (section 10), but not the rest.
FLW 81 cannot fire, because each branch of the spine has exactly four loads
once there are four slices. FLW 82 depends on where the gated registers are
placed, not on the floorplan, and no case reaches it. With the registers of
three planner gates moved into the cluster of the copy gates, the tap sites
moved with them and split the gates (7 and 2, then 5 and 4).

8. B0
=====

B0 runs the bench of A1 unchanged, with A1's twelve runs, on its RTL
and on both of its netlists in the sign-off (runs 22, 24 and 26; run 26 has
the trimmed clock trees and the APB bridge without gates). B0's coverage is
99.8% of lines and 99.3% of branches, and its mutant draws caught 28 of 30
and 19 of 20 in those runs. The survivors were A0's two of the first draw
and ``u_regs.records_low_full`` without reset. A0's two are answered as in
section 2: ``make b0-scan-gates`` checks B0's gates, and ``make
row-group-proof`` proves the row group survivor on the B0 sources too. The
mutant check still counts them (``tb/pending``).

B0's counter clock gates pass every edge while the core reset is asserted,
so a carry flag without a reset of its own is loaded with 0 by the first
``clk_core`` edge of the reset. Only a reset with ``clk_core`` stopped, as
test mode allows, leaves it set. The test-mode run takes ``RECORDS`` to
0xFFFF before its core reset with the clock stopped, and the records that
follow must count from 0, so the control draw now catches 20 of 20
(``signoff run signoff/sched_b0.toml --only mutants``, mutant 97 caught by
``test=reset_sweep,then=test_mode``). The reset cases of the queue run pass
with the mutant, for the reason above.

Beyond the bench, the checks of B0 are given in the table below. Each was
seen to fail on its planted case.

.. table:: B0 checks

   ===========================  ===============================================  ===============================
   Check                        What it shows                                    Failing case
   ===========================  ===============================================  ===============================
   ``make b0-gates``            Every new gate serves flops of one A1 enable,    Interrupt enables moved onto
                                at least 8, and its enable equals theirs         the ``POWER`` gate
   ``make b0-proof``            Each of the eight changed units equals A1 with   A wider enable on the path
                                each gate taken as a load enable and             queue's second output register
                                ``scan_en`` at 0
   ``make b0-equiv``            The routed B0 netlist equals the B0 RTL          Through the A1 recipe's case
   ``make b0-check-floorplan``  Outline, pins, macros, grid and keep-outs are    A spare gate's enable on the
                                A0's, B0's utilization, and every spare flop     cluster's tie low
                                behind its own spare gate
   ``make b0-spare-eco``        A trial ECO that opens one spare gate and loads  The spare flop loaded from
                                its flop is equal to its patched RTL             another bit
   ``make b0-scan-shift``       Every chain of the routed B0 shifts, the spare   Through A0's case
                                flops included
   ``make b0-scan-gates``       Every gate's test input on its specified port,   Through A0's cases
                                24 on ``scan_en``, every gate open in shift and
                                A0's 46 open in test mode
   ===========================  ===============================================  ===============================

The proof against A1 runs unit by unit. A proof of the whole block was
undecided after 1,400 s and is not claimed. Shift mode, with ``scan_en`` at 1,
is outside the proof and is covered by the scan shift check alone. The trial
ECO's proof adds an output ``spare_probe`` to both designs, because the
equivalence checker drops a register that no output shows, and without it a
flop loaded from the wrong bit passed.

9. C0
=====

C0 runs the bench of A1, with A1's twelve runs, on its RTL and on both of
its netlists in the sign-off (runs 29 and 31). In those runs its mutant
draws caught 27 of 30 and 19 of 20. The survivors were A0's two and the
``RECORDS`` carry flag without reset, as in B0, and mutant 5 of the speed
patch. It holds the term ``propagate_2[bit_index] & generate_2[bit_index-4]``
of ``carry[4]`` at 0 in the low-byte adder of slice 3's scorer 7, so a carry
generated at bit 0 of base and age term and propagated through bits 1 to 4
is lost, and that score is 32 too low or too high. ``make c0-proof`` proves
that scorer equal to B0's.

The window run now starts with one decision for every slice and scorer in
which exactly that carry decides the point. The targets of slice s lie in
row 9s, each apart from the others and with a competitor in its age entry.
Each target has an odd step cost and an odd age, which the run first raises
to 1 by letting the aging sweep pass the target rows once. ``STEP_WEIGHT``
is set to the age and ``AGE_WEIGHT`` to the step size, so the score is
exactly 864, and the competitor scores 16 plus or minus the age less. The
run checks against the model that the target is taken and that a score
moved by 32 would give the point to the competitor. All 36 targets are
taken on A0, A1, B0 and C0, and the mutant check catches mutant 5 in the
window run. In the sign-off's bench check on A0 the carry cases took the
window run from 173 us to 212 us of simulated time. The test-mode run
catches the carry flag as in B0. A0's two survivors are answered by ``make
c0-scan-gates`` and ``make row-group-proof``, as in B0, and stay counted by
the mutant check.

Beyond the bench, the checks of C0 are given in the table below, each with
the planted case on which it was seen to fail.

.. table:: C0 checks

   =============================  ===============================================  ===============================
   Check                          What it shows                                    Failing case
   =============================  ===============================================  ===============================
   ``make c0-proof``              The scorer and the select at 8 and 4 entries     A carry of the prefix adder
                                  equal B0's, and no other file differs            taken from the wrong level
   ``make c0-gates``              C0's gate list against A1 equals B0's            None of its own; the list
                                                                                   script fails on B0's case
   ``make c0-equiv``              The routed C0 netlist, with its gate copies      A copy moved onto another
                                  folded onto their originals, equals the C0       enable, which the fold refuses
                                  RTL                                              (``make c0-fold-fault``)
   ``make c0-check-floorplan``    A0's outline, pins, macros and grid, B0's spare  A capture flop moved 200 um
                                  gates, C0's utilization, and every capture       off its pin
                                  flop within 80 um of its macro pin
   ``make c0-first-timing``,      B0 at 6.25 ns and C0 by path class, with each    Not applicable: a listing
   ``make c0-timing-classes``     macro's worst read and input
   ``make c0-scan-shift``,        Chains, resets, feed points and clock gates'     Through A0's cases
   ``c0-xcheck``,                 test inputs, as for B0
   ``c0-xcheck-netlist``,
   ``c0-power-sources``,
   ``c0-scan-gates``
   =============================  ===============================================  ===============================

The proofs of the speed patch are combinational: the patch keeps every
register, so each changed module is proved alone, and no sequential proof
is needed. The fold of the gate copies is a structural check; it accepts a
copy only where its enable, test input and clock come from the original's
nets through buffers, inverter pairs and delay cells, and the equivalence
checker then proves the folded netlist.

10. D0
======

D0 has no reference layout, because its outline is its own. ``make
d0-check-floorplan`` runs the floorplan check on D0's floorplan and placed
DEFs with D0's configuration. Three rules were added to the check for D0
and one was extended, and all of them run on every revision:

* ``outline`` holds the die and core of both DEFs to ``DIE_AREA`` and
  ``CORE_AREA`` in database units and the die's aspect ratio to 1.25 to
  1.35, and fails when either setting is empty.
* ``channels`` lists the channel between bank B and bank A of each slice in
  microns, rows and Metal3 tracks, and fails under ``SCHED_MIN_CHANNEL``.
* ``pin-sides`` holds south pins east of the bank column, as it holds north
  pins.
* ``pins-over-macros`` fails on a signal pin whose centre lies within a
  macro's span along its edge, where the macro is nearer that edge than
  ``SCHED_MIN_CHANNEL``. The first east pin (``path_data[0]``) of every
  revision lies on the track of the path queue's top edge and is not taken
  as over it.

The new rules gave the results in the table below on the DEFs of release
1.6 and on D0's committed layout through placement.

.. table:: Floorplan check, D0 rules

   ========  =====================  ======  ==================  ===============
   Revision  Die (um)               Aspect  Each channel        Pins over
                                                                macros
   ========  =====================  ======  ==================  ===============
   A0        1697.76 x 1315.44      1.291   79.38 um, 21 rows,  0 of 213
                                            189 tracks
   B0        1697.76 x 1315.44      1.291   79.38 um, 21 rows,  0 of 213
                                            189 tracks
   C0        1697.76 x 1315.44      1.291   79.38 um, 21 rows,  0 of 213
                                            189 tracks
   D0        1610.88 x 1247.40      1.291   64.26 um, 17 rows,  0 of 213
                                            153 tracks
   ========  =====================  ======  ==================  ===============

``make d0-check-floorplan-fault`` passes only when the check fails on each of
two copies with the named rule. The first holds both DEFs in the outline of
a build that re-derives 48 um channels, a die of 1707.00 x 1177.00 um and a
core of 1686.72 x 1156.68 um (``tests/cases/outline_bad``), and fails on
``outline``. The second moves ``apb_wdata[30]`` to x = 828 um, over bank A of
slice 0, in the placed DEF (``tests/cases/pin_bad``), and fails on
``pins-over-macros``. A copy with ``scan_in[10]`` moved to the same x on the
south edge failed on ``pin-sides`` and ``pins-over-macros``. D0's
configuration with ``DIE_AREA`` empty failed on ``outline``, and with
``SCHED_MIN_CHANNEL`` at 70 um on ``channels``.

The generated D0 files are held to their generators. ``make d0-pins-table``
writes the pin table again from A0's pins and D0's floorplan and compares it
with ``flow/d0/pins.tcl``, and its fault case, written from A0's floorplan,
must differ. ``make d0-power-sources`` writes the feed points again from
D0's final DEF and compares them with ``signoff/sched_d0_power.toml``, and
its fault case compares A0's file and must differ. ``make d0-outline-notes``
compares the "D0 outline" table of the integration notes with the final DEF
and the configuration, and its fault case, a copy of the notes with another
die width, must fail. The measure of global route demand by region
(``make route-regions``) stops with its parse message on a guide file with
one spoiled line (``make route-regions-fault``). On the layout of run 37,
every one of these passed and every fault case failed as named. D0's routed
netlist was proved equal to B0's RTL (``make d0-equiv``), shifted through
all 12 chains (``make d0-scan-shift``) and passed the four-state reset check
(``make d0-xcheck-netlist``).
