.. ====================================================================
.. interface.rst : ports, formats, registers and orderings
.. ====================================================================

=========================================
Gislaved-SCHED interface specification
=========================================

The scheduler ``sched`` receives track and detection records from the
point-cloud engine, raises cell priorities in a double-buffered priority grid,
and plans a mirror path through the grid one point at a time. Points leave to
the mirror drive, which returns a frame sync. Control and status are reached
over APB. Everything a testbench needs to check the block from its ports is
given here, once. The numbers in this document are binding.

1. Ports
========

All ports are listed in the table below. Inputs are sampled and outputs are
launched on the rising edge of the clock named in the Clock column.

.. table:: Ports

   ==================  =====  =====  =========  ======================================================
   Port                Dir    Width  Clock      Function
   ==================  =====  =====  =========  ======================================================
   ``clk_core``        in     1      .          Core clock, 140 MHz
   ``rst_core_n``      in     1      async      Core reset, active low
   ``clk_apb``         in     1      .          APB clock, 50 MHz, asynchronous to ``clk_core``
   ``rst_apb_n``       in     1      async      APB reset, active low
   ``trk_valid``       in     1      clk_core   Record valid
   ``trk_ready``       out    1      clk_core   Record accepted when both are high
   ``trk_data``        in     64     clk_core   Record, section 2
   ``path_valid``      out    1      clk_core   Point valid
   ``path_ready``      in     1      clk_core   Point taken when both are high
   ``path_data``       out    32     clk_core   Point, section 3
   ``path_sync``       in     1      clk_core   Sub-frame start from the mirror drive, one-cycle pulse
   ``apb_sel``         in     1      clk_apb    APB PSEL
   ``apb_enable``      in     1      clk_apb    APB PENABLE
   ``apb_write``       in     1      clk_apb    APB PWRITE
   ``apb_addr``        in     12     clk_apb    APB PADDR, byte address
   ``apb_wdata``       in     32     clk_apb    APB PWDATA
   ``apb_rdata``       out    32     clk_apb    APB PRDATA
   ``apb_ready``       out    1      clk_apb    APB PREADY
   ``apb_slverr``      out    1      clk_apb    APB PSLVERR
   ``apb_irq``         out    1      clk_apb    Interrupt, level, active high, driven by a flop
   ``scan_en``         in     1      .          Scan shift enable, 0 in functional mode
   ``scan_mode``       in     1      .          Test mode, 0 in functional mode
   ``scan_in``         in     12     .          Scan chain inputs
   ``scan_out``        out    12     .          Scan chain outputs
   ==================  =====  =====  =========  ======================================================

``trk_*`` and ``path_*`` follow the valid/ready rule. A source that raises
valid holds it and its data unchanged until the transfer. ``path_data`` is held
stable by the block while ``path_valid`` is high and ``path_ready`` is low.

In functional mode ``scan_en`` and ``scan_mode`` are 0 and ``scan_out`` is
undefined. Chains 0 to 10 hold ``clk_core`` flops and chain 11 holds ``clk_apb``
flops. Test mode is given in section 12.

2. Track record
===============

Each accepted ``trk_data`` word is one record. The record fields are listed in
the table below.

.. table:: Record fields

   ========  ============  ===========================================================
   Bits      Field         Meaning
   ========  ============  ===========================================================
   63:62     ``kind``      0 box, 1 frame end, 2 and 3 accepted and ignored
   61:55     ``az``        Box azimuth start, cell 0 to 127
   54:49     ``el``        Box elevation start, row 0 to 63
   48:45     ``width``     Box width less one, 1 to 16 cells
   44:41     ``height``    Box height less one, 1 to 16 rows
   40:34     ``vel_az``    Azimuth velocity, signed, cells per frame
   33:28     ``vel_el``    Elevation velocity, signed, rows per frame
   27:20     ``prio``      Box priority, 0 to 255
   19:0      ``track``     Track number, not used by the block
   ========  ============  ===========================================================

A box is moved forward by its velocity and the look-ahead ``L`` (register
``LOOKAHEAD``, in quarter frames), with an arithmetic shift that rounds toward
minus infinity::

   az_start = az + ((vel_az * L) >>> 2)
   el_start = el + ((vel_el * L) >>> 2)
   az_end   = az_start + width
   el_end   = el_start + height

The box is then clipped to the grid (azimuth 0 to 127, elevation 0 to 63).
A box with nothing left on the grid changes nothing. Every cell inside the
clipped box gets ``priority = max(priority, prio)`` in the build copy.

A frame-end record marks the build frame complete from the cycle after it is
accepted (section 6). Its other fields are ignored.

3. Point
========

Each point on ``path_data`` has the fields in the table below. Unused bits are 0.

.. table:: Point fields

   ========  ==========  ========================================================
   Bits      Field       Meaning
   ========  ==========  ========================================================
   6:0       ``az``      Azimuth cell
   13:8      ``el``      Elevation row
   23:16     ``dwell``   ``DWELL_HIGH`` if the cell priority is at least
                         ``THRESHOLD``, else ``DWELL_LOW``
   31:24     ``power``   ``POWER_HIGH`` if the cell priority is at least
                         ``THRESHOLD``, else ``POWER_LOW``
   ========  ==========  ========================================================

The cell priority is that of the plan copy. A point taken by the fallback
(section 5.4) uses ``DWELL_LOW`` and ``POWER_LOW``.

4. Grids
========

The priority grid holds 128 x 64 cells of 8 bits in two copies, A and B. At
any time one copy is the plan copy, which the planner reads, and the other is
the build copy, which the ingest raises. The age grid holds one 4-bit age for
each 2 x 2 cells (64 x 32 entries). The cell ``(az, el)`` uses the age entry
``(az >> 1, el >> 1)``.

After ``rst_core_n`` both copies and the age grid are cleared to 0, copy A is
the plan copy, and the build frame is not complete.

5. Planner
==========

5.1 Mirror state
----------------

The planner holds the mirror position ``(pos_az, pos_el)`` and the last step
``(step_az, step_el)``, signed. When ``CTRL.ENABLE`` rises, the position is
loaded from ``START`` and the last step is set to 0. The position is always on
the grid. Each decision takes exactly eight ``clk_core`` cycles and produces one
point, the new position. The planner starts a decision only when the queue has
room for its point (section 7).

5.2 Window
----------

The window holds ``W = CANDIDATES / 4`` columns by 4 rows. The design is
built with ``CANDIDATES = 36`` (``W = 9``). ``R_AZ = (W - 1) / 2`` rounded
down (4 at ``W = 9``). The window origin is::

   az0 = clamp(pos_az + step_az - R_AZ, 0, 128 - W)
   el0 = clamp(pos_el + step_el - 1,    0, 60)

Candidate ``i = W * row + col``, with ``col`` 0 to ``W - 1`` and ``row``
0 to 3, is the cell
``(az0 + col, el0 + row)``. Its step is ``s_az = az0 + col - pos_az`` and
``s_el = el0 + row - pos_el``.

5.3 Masks
---------

``A = min(max(1, ACC_AZ), R_AZ)`` is the azimuth acceleration limit in cells
per point. The elevation acceleration limit is fixed at 1 row per point. Both
are what the window holds on each side of the last step. The stopping distance
of a step of size ``m`` at limit ``a`` is::

   D(m, a) = sum over k >= 1 of max(0, m - k * a)

A candidate is legal when all of these hold:

.. table:: Candidate masks

   ==================  ==================================================================
   Mask                Condition
   ==================  ==================================================================
   Azimuth slew        ``|s_az| <= MAX_AZ_STEP``
   Elevation clamp     ``|s_el| <= MAX_EL_STEP``
   Azimuth accel       ``|s_az - step_az| <= A``
   Elevation accel     ``|s_el - step_el| <= 1``
   Azimuth stop        ``0 <= az0 + col + sign(s_az) * D(|s_az|, A) <= 127``
   Elevation stop      ``0 <= el0 + row + sign(s_el) * D(|s_el|, 1) <= 63``
   ==================  ==================================================================

From a legal state the step of greatest deceleration is always legal and
inside the window, so a legal candidate exists in every later window unless a
register changes.

In the A1 revision the elevation clamp is ``|s_el| <= MAX_EL_STEP >> 1`` for
the decision that follows an elevation reversal. A reversal is a nonzero
elevation step whose sign differs from that of the last nonzero elevation step
before it. The direction register is set to upward (positive) by
``rst_core_n`` and whenever ``CTRL.ENABLE`` rises, so the first downward step
after each rise also counts as a reversal. A0 has no halving.

5.4 Score and choice
--------------------

Each legal candidate gets a signed score::

   score = 4 * priority + AGE_WEIGHT * age - STEP_WEIGHT * (|s_az| + |s_el|)

where ``priority`` is the plan-copy cell and ``age`` its age entry as read for
this decision (section 5.5). The legal candidate with the highest score is
taken. Among equal scores the lowest candidate number ``i`` is taken.

If no candidate is legal, the planner takes the fallback step::

   f_az = step_az - sign(step_az) * min(A, |step_az|)
   f_el = step_el - sign(step_el) * min(1, |step_el|)

and clamps the new position to the grid. The step actually taken becomes the
last step. ``INT_STATUS.NO_CANDIDATE`` is set.

5.5 Age
-------

The age entry of the taken point is cleared to 0. Once per decision one
word of the age grid (8 entries, a tile of 8 x 4 cells) is aged: every entry in
it becomes ``min(age + 1, 15)``. The aged word advances from address 0 to 255
and wraps. It is at address 0 after ``rst_core_n``, and ``CTRL.ENABLE`` does
not move it. Its address is ``(el >> 2) * 16 + (az >> 3)`` of the tile.

The ages that a decision scores are those left by every earlier decision,
with the clear of the point taken by the previous decision already applied. The
age port's schedule and conflicts are given in the specification, section 6;
their outcome at the ports is as follows.

.. table:: Age port conflicts

   ===================================================  ==================================================
   Case                                                 Outcome
   ===================================================  ==================================================
   Window read of the entry that the previous            The entry reads 0
   decision took
   Aging of the word that holds the entry just           The entry is 1 after the decision
   cleared, in the same decision
   Window read of the word aged by the previous          The aged value is read
   decision
   ===================================================  ==================================================

5.6 Point formation
-------------------

The taken cell is pushed into the queue as a point (section 3), and
``POINTS`` counts it. The state becomes the new position and the step taken.
Register fields that the planner uses (``LIMITS``, ``WEIGHTS``, ``DWELL``,
``POWER``) are sampled in the cycle in which each decision starts. Section 8
gives the first decision that a write reaches.

When ``CTRL.ENABLE`` falls, the decision in progress completes and pushes its
point, and no further decision starts.

6. Frames
=========

The build frame is complete from the cycle after a frame-end record is
accepted. Records accepted later are still applied to the same build copy.
Once the core has left reset (section 10), a ``path_sync`` pulse always
increments ``SUBFRAMES`` and then acts by the frame state in the same cycle:

.. table:: Frame sync

   ============================================  ===============================================================
   State at ``path_sync``                        Outcome
   ============================================  ===============================================================
   Build frame complete, no swap in progress      Swap: ``trk_ready`` falls in the next cycle, the ingest
                                                  finishes every record already accepted, the roles swap at the
                                                  next decision boundary (at once if the planner is stopped),
                                                  the new build copy is cleared, ``trk_ready`` rises, and
                                                  ``INT_STATUS.SWAP_DONE`` is set
   Build frame not complete                       No swap. The planner keeps the plan copy and the ingest goes on.
                                                  ``INT_STATUS.SYNC_MISSED`` is set
   Swap in progress (drain or clear), including   Ignored apart from the count. ``INT_STATUS.SYNC_MISSED`` is set
   a second pulse in the next cycle
   During the clear after reset                   As for a frame that is not complete
   ============================================  ===============================================================

The roles swap at most 160 cycles after the ``path_sync`` pulse, and
``trk_ready`` rises again at most 420 cycles after it. The planner never waits
for a swap. Points planned before the swap read the old plan copy and points
planned after it read the new one. After a swap the build frame is not
complete and the new build copy is all 0.

After ``rst_core_n`` the block clears both copies and the age grid, which
takes 256 cycles, before ``trk_ready`` first rises and before the first
decision starts. The clear starts as the core leaves reset, so ``trk_ready``
first rises 258 cycles after the cycle in which ``rst_core_n`` rises.

7. Path queue
=============

The queue holds exactly 258 points: 256 in its memory and 2 in the output
register. Points leave in the order they were planned. The planner starts a
decision only if the points in the queue and the point in flight number fewer
than 258, so with ``path_ready`` held low exactly 258 points are planned and
the planner then waits. Once a point leaves, the next decision starts within
10 cycles. With ``path_ready`` held high the block gives one point every eight
cycles.

A point planned while the queue is empty goes straight to the output register.
It is on ``path_data``, with ``path_valid`` high, exactly ten cycles after the
cycle in which its decision starts: eight for the decision, one to push the
point and one in the output register. If ``CTRL.ENABLE`` is set during the
clear after a core reset, the first decision starts in the first cycle in which
``trk_ready`` is high, so ``path_valid`` first rises exactly ten cycles after
``trk_ready`` first rises.

A cycle in which ``CTRL.ENABLE`` is 1, ``path_ready`` is 1 and ``path_valid``
is 0 is an underrun cycle, counted by ``UNDERRUNS``. The A1 revision adds the
sticky flag ``INT_STATUS.UNDERRUN``, set by every underrun cycle.

8. Registers
============

Registers are 32 bits wide and word aligned. Reserved bits read 0 and ignore
writes. All registers reset on ``rst_core_n``. The map is given in the table
below.

.. table:: Register map

   ======  ==============  ======  ==============  ==========================================================
   Offset  Name            Access  Reset           Fields
   ======  ==============  ======  ==============  ==========================================================
   0x000   ``ID``          RO      0x5343_0100     [31:8] 0x534301, [7:0] ``CANDIDATES``
                                   + CANDIDATES
   0x004   ``CTRL``        RW      0               [0] ``ENABLE``, planner runs
   0x008   ``STATUS``      RO      .               [0] ``RUNNING``, a decision is in progress or starts next,
                                                   0 while the planner waits for queue room or for the
                                                   clear after reset;
                                                   [1] ``PLAN_COPY``, 0 A, 1 B;
                                                   [2] ``FRAME_COMPLETE``, falls when the roles swap;
                                                   [3] ``SWAP_BUSY``, from the cycle in which ``trk_ready``
                                                   falls for a swap until the cycle before it rises;
                                                   [4] ``INIT_BUSY``, from the core reset until the cycle
                                                   before ``trk_ready`` first rises;
                                                   [5] ``QUEUE_FULL``, the queue and the decision in flight
                                                   hold 258 points, a decision counted from the second
                                                   cycle after it starts;
                                                   [6] ``QUEUE_EMPTY``, no point in the queue or the output
                                                   register; a decision in flight does not count
   0x00C   ``INT_STATUS``  W1C     0               [0] ``SWAP_DONE``; [1] ``SYNC_MISSED``;
                                                   [2] ``NO_CANDIDATE``; [3] reserved in A0, ``UNDERRUN`` in A1
   0x010   ``INT_ENABLE``  RW      0               [2:0] enables of the bits above; [3] reserved in A0,
                                                   ``UNDERRUN`` enable in A1
   0x014   ``START``       RW      0x0000_2040     [6:0] ``START_AZ``, [13:8] ``START_EL``
   0x018   ``LIMITS``      RW      0x0002_0408     [3:0] ``MAX_AZ_STEP``, [10:8] ``MAX_EL_STEP``,
                                                   [18:16] ``ACC_AZ`` (section 5.3)
   0x01C   ``WEIGHTS``     RW      0x0000_0204     [3:0] ``AGE_WEIGHT``, [11:8] ``STEP_WEIGHT``
   0x020   ``DWELL``       RW      0x0080_1004     [7:0] ``DWELL_LOW``, [15:8] ``DWELL_HIGH``,
                                                   [23:16] ``THRESHOLD``
   0x024   ``POWER``       RW      0x0000_C820     [7:0] ``POWER_LOW``, [15:8] ``POWER_HIGH``
   0x028   ``LOOKAHEAD``   RW      0x0000_0004     [3:0] ``L`` in quarter frames
   0x02C   ``SUBFRAMES``   RO      0               [15:0] ``path_sync`` pulses, wraps
   0x030   ``POINTS``      RO      0               [31:0] points planned, wraps
   0x034   ``UNDERRUNS``   RO      0               [15:0] underrun cycles, holds at 0xFFFF
   0x038   ``RECORDS``     RO      0               [31:0] records accepted, wraps
   0x03C   ``POSITION``    RO      .               [6:0] ``pos_az``, [13:8] ``pos_el``, [20:16] ``step_az``,
                                                   [27:24] ``step_el``, both signed
   ======  ==============  ======  ==============  ==========================================================

An access to any other offset, or with ``apb_addr[1:0]`` not 0, ends with
``apb_slverr`` high and no effect, and a read returns 0. A write to a read-only
register has no effect and ends without error.

A write takes effect in the core in one ``clk_core`` cycle, called cycle n
below. The bridge raises its request on the ``clk_apb`` edge that ends the
setup phase, once the core has ended the handshake of the transfer before.
The register file sees the request through two ``clk_core`` flops, so cycle n
begins on the second ``clk_core`` edge after the request rises, or on the
third when the first flop misses it. Cycle n is the first cycle in which the
synchronized request is high. The written fields load on the edge that ends
cycle n and hold their new values from cycle n + 1. The acknowledge rises at
the end of cycle n + 1 and reaches ``apb_ready`` through two ``clk_apb`` flops
and the ready flop. The edge that ends cycle n therefore comes more than one
``clk_core`` and two ``clk_apb`` cycles (47.1 ns), and at most one
``clk_core`` and four ``clk_apb`` cycles (87.1 ns), before ``apb_ready``
rises. The register file takes each transfer in cycle n alone, so a write is
never repeated, and a read returns the values of cycle n. A counter read in
cycle n counts the events of cycle n - 2 and earlier.

The first use of a written value in the core is given in the table below.

.. table:: Write effect

   ==============================  ================================================================
   Register or field               First use of the new value
   ==============================  ================================================================
   ``CTRL.ENABLE`` rising          The position is loaded from ``START`` and the last step set to 0
                                   at the end of cycle n + 1. The first decision starts in cycle
                                   n + 2, or later if the clear after a core reset has not ended or
                                   the queue has no room (section 7). Cycle n + 1 is the first
                                   that can be an underrun cycle.
   ``CTRL.ENABLE`` falling         No decision starts from cycle n + 1 on. A decision that started
                                   in cycle n or earlier completes and pushes its point. Cycle n is
                                   the last that can be an underrun cycle.
   ``START``                       Read only when ``CTRL.ENABLE`` rises, as above
   ``LIMITS``, ``WEIGHTS``,        A decision that starts in cycle n + 1 or later uses the new
   ``DWELL``, ``POWER``            values. One that started in cycle n or earlier uses the old
                                   values up to its point.
   ``LOOKAHEAD``                   A record accepted in cycle n + 1 or later is moved with the new
                                   value, and one accepted earlier with the old.
   ``INT_ENABLE``                  The new enables count for ``apb_irq`` from cycle n + 1.
   ``INT_STATUS``                  A bit written 1 is cleared at the end of cycle n, as below.
                                   A bit written 0 is unchanged.
   ==============================  ================================================================

An event sets its ``INT_STATUS`` bit at the end of the cycle in which it
occurs. When an event and a write of 1 to its bit meet in cycle n, the event
wins and the bit stays set. An event in cycle n - 1 or earlier is cleared by
the write, and an event in cycle n + 1 or later sets the bit again. The cycle
of each event is given in the table below.

.. table:: Status events

   ==================  ==========================================================================
   Bit                 Cycle of the event
   ==================  ==========================================================================
   ``SWAP_DONE``       The cycle in which ``trk_ready`` rises at the end of the swap's clear
   ``SYNC_MISSED``     The cycle after the ``path_sync`` pulse
   ``NO_CANDIDATE``    The cycle in which the fallback point is pushed, nine cycles after its
                       decision starts
   ``UNDERRUN`` (A1)   The underrun cycle
   ==================  ==========================================================================

``apb_irq`` is high while any ``INT_STATUS`` bit and its enable are both 1,
after a delay of at most 4 ``clk_core`` and 3 ``clk_apb`` cycles. A status bit
that is set in the same cycle as its enable is cleared never raises
``apb_irq``.

9. APB transfers
================

Every transfer has at least one wait state. A register access crosses into
``clk_core`` and back, and ``apb_ready`` is high at the latest on the tenth
``clk_apb`` edge after the edge that ends the setup phase. ``apb_rdata`` and
``apb_slverr`` are valid only in the cycle with ``apb_ready`` high. Transfers
complete in order, one at a time.

10. Resets
==========

Each reset is asserted asynchronously and released through a synchronizer in
its own clock. The minimum lengths are given in the table below. Both clocks
must run during each reset for at least that length.

.. table:: Reset lengths

   ===============  ============================  ==========================================
   Reset            Minimum length                Covers
   ===============  ============================  ==========================================
   ``rst_core_n``   100 ns (14 ``clk_core`` and   the core reset state reaching ``clk_apb``
                    5 ``clk_apb`` cycles)         through two flops, and any APB transfer
                                                  in flight ending with an error
   ``rst_apb_n``    60 ns (3 ``clk_apb`` cycles)  the reset synchronizer, and the request
                                                  reaching ``clk_core`` through two flops
   ===============  ============================  ==========================================

A core reset alone clears the grids, the queue, the planner and every
register, as section 4 says. A transfer whose setup phase falls while the
core is in reset, or before its release has reached ``clk_apb`` (two
``clk_core`` and three ``clk_apb`` cycles), ends with ``apb_slverr`` high and
no effect, and a read returns 0. A transfer that the core had already
answered before its reset state reached the bridge ends without error, a read
with the value read before the reset. ``trk_ready`` and ``path_valid`` are 0 during a core reset and
until the clear after it ends (``path_valid`` until a point is planned). The
core leaves reset on the second ``clk_core`` edge after ``rst_core_n`` rises
(at once in test mode), and a ``path_sync`` pulse before then is ignored.

An APB reset alone ends any transfer in progress without effect on the APB
side. A write that the core has already taken completes in the core. The
register file, grids and planner are not affected. The first transfer after the
APB reset waits until the core has finished the last handshake, and then
proceeds as usual. A transfer whose setup phase falls in the two cycles in
which the APB reset is released inside the block is taken at its access
phase. ``apb_irq`` is 0 during an APB reset and follows the
interrupt state again within 6 ``clk_apb`` cycles after it, two for the reset
synchronizer, two for the interrupt synchronizer and one for the output flop.

Both resets together leave the block as after power-up. When they overlap, a
transfer whose setup phase falls in the release window of either reset ends
either with ``apb_slverr`` and no effect, or as a normal transfer after the
core reset.

11. Orderings
=============

Requests that can meet on one address or resource are listed below with their
outcome.

.. table:: Meeting requests

   ===============================================  =====================================================
   Requests                                         Outcome
   ===============================================  =====================================================
   Two records that raise the same cell             The cell holds the larger priority. The order is free.
   A record and a swap                              A record accepted before ``trk_ready`` falls is
                                                    applied to the old build copy, which becomes the plan
                                                    copy.
   Planner read and ingest write of one cell        Never meet: they use different copies.
   Window read, clear and aging of one age word     As in section 5.5.
   ``path_sync`` during a drain or a clear          Ignored apart from the count (section 6).
   Queue full and a point leaving in one cycle      The next decision starts within 10 cycles.
   Queue empty and a point planned                  The point bypasses the memory and reaches
                                                    ``path_valid`` exactly ten cycles after its decision
                                                    starts (section 7).
   APB write and an event on one ``INT_STATUS``     As in section 8.
   bit
   APB transfer and a core reset                    Section 10.
   ===============================================  =====================================================

12. Test mode
=============

With ``scan_mode`` at 1 and ``scan_en`` at 0 the block is in test mode, in
which a scan test captures. Test mode is entered and left with the planner
stopped, the queue empty, no record accepted in the 150 cycles before, and no
clear running (``STATUS.SWAP_BUSY`` and ``INIT_BUSY`` at 0). The behaviour
at the ports is then as in functional mode, apart from what the table below
gives.

.. table:: Test mode

   ===================  ==================================================================
   Unit                 Behaviour with ``scan_mode`` at 1
   ===================  ==================================================================
   Resets               ``rst_core_n`` and ``rst_apb_n`` reach their flops without the
                        synchronizers of section 10. A reset takes effect and ends at
                        once, needs no clock edge, and may be taken with its clock
                        stopped. A reset that meets an APB transfer in progress must
                        last as section 10 gives, with both clocks running.
   Clock gates          The clock gates of the planner loop pass every edge, so its
                        pipeline registers load in every cycle. ``POSITION`` is
                        undefined from the start of test mode until ``CTRL.ENABLE``
                        next rises, and so are the points of a planner run in test
                        mode.
   Memories             The grid, age and queue memories are neither read nor written.
                        Records are accepted and counted, and a frame end completes the
                        frame, but no cell changes, and the clears after a reset or a
                        swap write nothing.
   Registers and APB    As in functional mode while ``clk_core`` runs. ``apb_irq``
                        follows the interrupt state again within 4 ``clk_apb`` cycles
                        after an APB reset.
   ===================  ==================================================================

A core reset in test mode leaves the block as a core reset in functional mode
does, except that both copies and the age grid keep their contents, apart
from the clear of the last point taken, which may be lost, and copy A is the
plan copy. A transfer whose setup phase follows that reset is answered
only after the core has served it, with data read after the reset, however few
``clk_core`` edges have passed. When ``scan_mode`` returns to 0 the block goes
on in functional mode from the state that test mode left, so a frame loaded
before test mode can be swapped in and planned after it. After a core reset
in test mode, a frame loaded into copy A is already the plan copy, and a swap
would clear it.
