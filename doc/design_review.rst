.. ====================================================================
.. design_review.rst : faults found in the plan and their cover
.. ====================================================================

==============================
Gislaved-SCHED design review
==============================

The plan was reviewed against the requirements before the RTL, by working
concrete cases through it. A second review added cases R-1 to R-3. The B0
power revision was reviewed in the same way before its design, which added
DR-9 to DR-12, the C0 speed grade before its speed patch, which added DR-13
to DR-15, and the D0 compact outline, which added DR-16 to DR-19. Each row
below gives the failing case, its severity, the fix
now in the specification, and the bench run or layout run that covers it.
Bench runs are named by their plusargs (``test=NAME``).

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A 12 x 4 window (48 candidates) at ``az0 = 13``, ``el0 = 2`` needs six
       age tiles, nine age-port accesses in eight cycles.
     - Blocks the point rate above 36 candidates
     - ``CANDIDATES`` is limited to 16 to 36, at most two bank words and four
       tiles for every origin. Aging uses free slots only.
     - ``test=window`` (every ``az0 mod 8`` and ``el0 mod 4``, eight cycles a
       decision), ``test=workload`` (throughput figure)
   * - DR-2
     - A large box accepted two cycles before ``path_sync`` is split across
       two frames when the roles swap mid-record.
     - Blocks function
     - At ``path_sync`` the ingest drains every accepted record, the roles
       swap at the next decision boundary, then the clear. The delay is bounded
       (interface, section 6).
     - ``test=sync`` (pulses at each offset of a read-modify-write, bound on
       the swap delay, both frames against the model)
   * - DR-3
     - ``rst_core_n`` during an APB access hangs the bridge or lets a stale
       request act after the reset.
     - Blocks function
     - The core's reset state is synchronized into ``clk_apb``. The bridge then
       ends every transfer with an error. The core acts only on a request seen
       rising after its reset. In test mode this needs a reset as long as in
       functional mode when a transfer is in progress (interface, section 12).
     - ``test=reset_core``, ``test=reset_apb``, ``test=reset_both``
   * - DR-4
     - With slew 4 and acceleration 1, a mirror at azimuth 120 moving +4 has no
       legal candidate at the edge, and azimuth 128 aliases to the next band.
     - Blocks function, mirror safety
     - Stopping-distance mask, the window clamped to the grid, and a fallback
       of greatest deceleration with the ``NO_CANDIDATE`` flag.
     - ``test=edges``
   * - DR-5
     - The A1 clamp change would join the register file and the planner,
       about 900 um apart, and need more gates than one cluster.
     - Blocks A1 sign-off
     - A copy of ``MAX_EL_STEP`` is registered in the planner beside the step
       state, and extra spare clusters sit next to it and to the interrupt
       logic.
     - Routed timing at the clamp copy (2.0 ns) and the interrupt logic
       (2.4 ns) against the planned 0.5 ns (run 11), A1 sign-off (run 12)
   * - DR-6
     - A status bit set in the cycle its enable is cleared makes a glitch on a
       combinational OR that ``clk_apb`` can catch.
     - Blocks sign-off
     - The OR is registered in one ``clk_core`` flop, which alone is
       synchronized.
     - ``test=regs`` (set and disable in one cycle), sign-off crossings check
   * - DR-7
     - Banks stacked back to back break Metal2 and NWell spacing at each seam
       (1,288 markers a seam).
     - Blocks DRC
     - At least 1 um between the banks at each seam.
     - Floorplan check in CI (seam gap), DRC of the first GDS
   * - DR-8
     - Flop setup of 0.15 ns in the budget where the scan flop needs 0.35 ns,
       and a unit budget that summed to 27,100 cells.
     - Minor
     - Budgets corrected.
     - Placed timing at the slow corner, cell count by unit at the first
       synthesis
   * - R-1
     - With an elevation acceleration of 2, five steps are reachable but the
       window holds four rows, so the stopping mask can admit a state with no
       legal successor.
     - Blocks function, mirror safety
     - The elevation acceleration is fixed at 1 row and ``ACC_AZ`` is at most
       3 (the window's reach), for the masks and the window alike.
     - ``test=edges`` (every ``ACC_AZ``, no ``NO_CANDIDATE`` without a
       register change)
   * - R-2
     - Elevation steps +1, 0, -1 are a reversal, but a flop holding the last
       step's sign sees 0 and misses it, so A1 would never halve.
     - Blocks A1 function
     - A reversal is a nonzero step whose sign differs from the last nonzero
       step (interface, section 5.3).
     - A0: ``test=edges`` asserts no halving; A1: ``test=edges +then=clamp``
       in the patched bench (reversal after zero steps, both directions, top
       and bottom rows, fallback)
   * - R-3
     - A core reset after the acknowledge has entered the synchronizer clears
       the read data, and the bridge returns zeros without an error.
     - Blocks function
     - Read data and response are held in ``clk_core`` flops that the reset
       does not clear, loaded before the acknowledge rises.
     - ``test=reset_core`` (reset at every offset of a read)
   * - DR-9
     - The first B0 table of savings counted the clock pins of the ungated
       flops more than once. Its clock gating claimed 3.5 mW, the pin power
       of all 861 ungated flops outside the spares, yet it gates about 479
       of them, which still clock on 4.7 to 8.5% of edges behind up to 60
       new gates that clock on every edge. Its 7.5 mW of savings against
       the 5.38 mW that a 22.0 mW goal needs did not hold.
     - Misses the B0 power goal
     - Clock gating restated at about 1.5 mW net of the new gates, about
       5.5 mW in all (B0 near 21.9 mW), and the goal set at 23.0 mW. The
       tree change is measured on a trial B0 tree before the power patch
       is frozen.
     - ``make b0-power-breakdown`` and ``make power-compare``, B0 against A0 (by class, unit and clock
       level), the power goal of ``signoff/sched_b0.toml``, the trial tree
       (run 19), the trees that the layout script builds (run 24) and
       their trim (run 26)
   * - DR-10
     - A spare flop on a gated leaf of the register file loads only when
       the register file does, so a metal ECO that needs a flop loading in
       every decision beside the planner misses about 11 decisions in 12.
       An APB spare cannot use a core gate, and a clock pin moved in metal
       changes the tree.
     - Blocks later ECOs
     - The two spare flops of each cluster sit behind a spare clock gate of
       their own domain, its test input on ``scan_mode``. Its enable is
       ``scan_en``, low in operation, rather than a tie low, because the
       sign-off's timer passes no clock through a gate whose enable is a
       constant and would leave the spare flops unclocked in both modes.
       An ECO moves the enable to a tie high, or to its own logic, in
       metal.
     - ``make b0-scan-shift`` (chains through the spare flops),
       ``make b0-spare-eco`` (one spare gate's enable tied high and a spare
       flop loaded on the routed B0, proved equal to a patched RTL by the
       equivalence check)
   * - DR-11
     - The interrupt status and enable bits shared one gate to make up 8
       flops. An underrun sets its status bit and opens the gate, and the
       enable flops, without their muxes, load the write data still held
       from the last APB access. A 0 written elsewhere clears the underrun
       enable, and ``apb_irq`` stays low.
     - Blocks function
     - A gate serves only flops that load under one identical enable.
       Flops that form no group of 8 keep their muxes.
     - The A1 bench on the B0 RTL and netlist (``test=regs``,
       ``then=underrun``), ``make b0-gates`` (every new gate with its
       enable and flop count) and its failing case ``make b0-gates-fault``
   * - DR-12
     - Removing about 480 to 710 MUX2 cells (18.1 um2 each) and adding up
       to 90 gates (30.8 um2 each) takes 7,000 to 10,000 um2 from about
       752,000 um2 of cells, which leaves 55.3 to 55.5% in A0's fixed
       outline. Logic may not be added to restore 56%.
     - Minor
     - The outline stays. B0's utilization, measured at its floorplan, is
       its own target.
     - ``make b0-check-floorplan`` with B0's figure
   * - DR-13
     - ``path_ready`` reaches the path queue macro's ``A_MEN``, ``A_WEN``,
       ``A_REN`` and ``A_ADDR`` in the cycle in which it is high, so the
       macro is a register on a port path, which the sign-off holds within
       0.5 ns of the flops' mean clock arrival. The first plan clocked all
       ten macros 0.8 ns ahead. B0's routed layout at 6.25 ns fails from
       ``path_ready`` into ``u_pathq.stored`` at -0.21 ns (run 28).
     - Fails the sign-off's clocks check and setup
     - The queue macro has a clock driver of its own, with a lead of 0.35
       ns, at most 0.45 ns ahead of the flops' mean (specification, section
       16.3). Laid out at 6.25 ns, B0's RTL closed every ``path_ready`` path
       by repair (the queue's pins +0.60 to +0.68 ns, run 28), so the queue's
       enables keep B0's logic and no output buffer is added.
     - ``make c0-first-timing`` (the queue's port path and read by class),
       the clock report's advance per macro (``make c0-clock-report``), C0's
       sign-off (clocks and setup in ``func``), the A1 bench's
       ``test=queue``, ``test=edges`` and ``test=mixed`` runs on C0's RTL and
       netlist
   * - DR-14
     - At 6.25 ns with 0.8 ns of advance, A0's age read lands near -0.38
       ns, and the plan had taken 5.48 ns for a read of at most 5.30 ns
       (5.57 ns with the derate). B0's layout at 6.25 ns fails the age read
       at -0.36 ns: its capture flop sits 146 fF away behind a ``buf_1``,
       while the banks' address pins fail at -0.22 ns with their clock 0.69
       ns ahead (run 28).
     - Misses setup
     - Every capture flop is placed at its macro's pins after global
       placement, with nothing between the pin and the flop, so that the age
       data is carried to the slices only after its capture. The advance
       stays at B0's 0.5 ns lead for the banks and the age macro (section
       16.3).
     - ``make c0-first-timing`` (the read class and each macro's read and
       input slack), the clock report's advance per macro, the capture flop
       rule of ``make c0-check-floorplan`` and its failing case ``make
       c0-check-floorplan-fault``, C0's sign-off setup and hold at both
       corners
   * - DR-15
     - The single age port captures the last tile at edge 4 and the scores
       of all four slices are due at edge 5. B0's layout at 6.25 ns fails
       it at 47 partial-sum registers, worst -0.33 ns, through about 20
       levels of ripple logic after 1.2 ns of fanout and wire; laid out at
       6.25 ns from its RTL, 2 endpoints stay at -0.061 ns, and the compare
       stages at -0.085 ns (run 28).
     - Misses setup
     - A path class of its own. The scores stay at edge 5, and the age term
       enters a parallel-prefix adder in the scorer in place of a ripple;
       the compare of edge 6 takes a two-level key compare (``c0/speed.patch``,
       section 16.1). Every register stays, and ``make c0-proof`` proves both
       modules equal to B0's.
     - The class's slack in ``make c0-first-timing`` and in C0's sign-off,
       ``make c0-proof`` and its failing case ``make c0-proof-fault``, the
       A1 bench's ``test=workload`` and ``test=window`` runs on C0's RTL
       and netlist
   * - DR-16
     - The D0 limits bound the die area but not the outline that D0 fixes.
       A later build that re-derives 48 um channels has a core 963.3 + 4 x
       48 = 1,155 um tall and a die of about 1,707 x 1,177 um (2,009,139
       um2). It meets the area goal at an aspect ratio of 1.45 to 1, while
       the die, the pin table and the feed points no longer match the
       integration notes.
     - Medium, the outline departs from the integration notes
     - Once D0's outline is fixed at its first global route without
       overflow, the floorplan takes D0's die and core as fixed figures and
       derives nothing from the netlist. The floorplan check holds both
       DEFs to them and the die to an aspect ratio of 1.25 to 1.35.
     - The outline rule of ``make d0-check-floorplan`` and its failing case
       in ``make d0-check-floorplan-fault`` (the outline above), and the
       integration notes' D0 outline against the DEF's, which ``make
       d0-outline-notes`` is to compare
   * - DR-17
     - D0's channel height left out the rows between A0's core and its bank
       column. By the formula, A0's core of 1,292.76 um gives channels of
       (1,292.76 - 963.32) / 4 = 82.36 um, not the 79.38 um laid out, so the
       column takes about 11.9 um that the formula omits.
     - Low, a wrong channel figure
     - The channel height is taken from the placed bank edges, rounded to
       rows. D0 keeps 17-row channels (64.26 um, 153 Metal3 tracks) rather
       than the plan's 16, because the trial's channels already ran over
       their adjusted horizontal capacity at that height.
     - D0's trial placement and global route with each channel's usage and
       overflow (run 36), and the channel rule of ``make
       d0-check-floorplan`` (height, rows and tracks of each slice)
   * - DR-18
     - The D0 pin row moved the APB clock and reset to the south edge. A pin
       table made from it brings the APB clock in about 1.2 mm from its
       loads.
     - Low, a longer APB clock tree
     - ``clk_apb`` and ``rst_apb_n`` stay on the north edge, and
       ``clk_core``, ``rst_core_n`` and the scan ports on the south edge.
     - The pin sides rule of ``make d0-check-floorplan``, D0's APB clock
       report (``make d0-clock-report``)
   * - DR-19
     - Scaling the pins to the shorter edges puts north and south pins over
       the bank column, where Metal1 to Metal4 are blocked. A pin at x = 870
       um scaled by 1,616 / 1,697.76 lands at 828 um, over a bank.
     - Low, pins that cannot be routed straight in
     - North and south pins are placed from the column's east edge within
       the narrower span and are not scaled. ``scripts/d0_pins.py`` keeps
       the x of pins within 400 um of the column and moves the others with
       the die's east edge. The floorplan check fails on a pin over a macro
       and on a north or south pin west of the column.
     - The pins over macros rule of ``make d0-check-floorplan`` and its
       failing case in ``make d0-check-floorplan-fault`` (``apb_wdata[30]``
       moved to x = 828 um)
