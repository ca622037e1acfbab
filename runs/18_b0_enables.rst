.. ====================================================================
.. 18_b0_enables.rst : A1 enable rates and the B0 power patch
.. ====================================================================

==================================================
Run 18: A1 enable rates and the B0 power patch
==================================================

B0 puts clock gates on the register groups of A1 that load under one
enable (specification, section 15). Before the patch was written, the enable
of every existing clock gate and of every candidate group was counted in the
workload that gives the sign-off its activity, so that only groups that pay
were gated. The patch was then checked against the locked testbench, the
sign-off's coverage and mutants, a list of the new gates and a proof against
A1.

1. Run
======

``make b0-enables`` (``mk/b0_rtl.mk``) was run on 2026-12-23 on the A1 copy
of ``make a1-rtl``. ``scripts/power/groups.py`` elaborates its design file in
Yosys (``read_slang``, ``proc``, ``flatten``, merging of equal logic,
``opt_dff -nosdff``), lists every ``sched_clock_gate`` cell with the flops on
its output, and groups the other flops by their load enable. A flop's enable
is its enable pin, else the select of a multiplexer at its D input that
feeds its output back, else the enable of a flop with the same D input,
clock, reset and reset value, which it always copies. Enables of equal logic
in one unit form one group. A counting copy of the design then runs the
workload in Verilator exactly as the sign-off's activity run does
(``+verilator+seed+1 +test=workload +period_ns=7.142``), and counts the
edges of each clock on which each enable is true. It took 2 min 0 s with 4
threads::

   GROUPS 46 gates and 47 enable groups in build/a1/a1/design.json
   workload: 6002 points, 1893 records, 13 syncs, 13 swaps, at most 2 model states
   GROUPS counted 93 gates and groups, 31 groups of 8 flops or more

The workload is the same as in run 16, 50,047 core cycles. The APB
bridge's rates count ``clk_apb`` edges (17,871). The flops by unit are
given in the table below, as gated, loaded under an enable, or loaded on
every edge.

.. table:: A1 flops by unit

   ===================  =====  =====  ======  =======
   Unit                 Flops  Gated  Enable  Neither
   ===================  =====  =====  ======  =======
   Register file        225    0      213     12
   APB bridge           88     0      79      9
   Path queue           135    32     91      12
   Frame sequencer      69     0      54      15
   Slice N (0 to 3)     751    723    24      4
   Ingest               237    0      231     6
   Age grid             594    573    20      1
   Planner              920    907    1       12
   Reset synchronizers  4      0      0       4
   ===================  =====  =====  ======  =======

The counts come from the RTL as Yosys elaborates it, so they differ from
the synthesized netlist of run 16 where synthesis keeps arrays as memories
or merges flops (age grid 594 against 614, planner 920 against 919).

2. Existing clock gates
=======================

The 46 gates of A1 and their rates are given in the table below. The four
slices have the same gates, and their rates differ by at most 0.001.

.. table:: Clock gates of A1, workload rates

   ================  ===========================  =======================  =====  ==============
   Unit              Gate                         Enable                   Flops  Rate
   ================  ===========================  =======================  =====  ==============
   Slice N (0 to 3)  ``u_word1_gate``             ``phase[2]``             162    0.120
   Slice N           ``u_score_gate``             ``phase[4]``             135    0.120
   Slice N           ``u_window_gate``            ``phase[3]``             117    0.120
   Slice N           ``u_copy_gate``              ``phase[6]``             92     0.120
   Slice N           ``u_word0_gate``             ``phase[1]``             67     0.120
   Slice N           ``u_bank_a.u_capture_gate``  ``capture_a``            64     0.143 to 0.144
   Slice N           ``u_bank_b.u_capture_gate``  ``capture_b``            64     0.179
   Slice N           ``u_best_gate``              ``phase[5]``             22     0.120
   Age grid          ``u_prepare_gate``           ``phase[1]``             148    0.120
   Age grid          ``u_table_gate``             ``phase[0]``             109    0.120
   Age grid          ``u_copy_gate``              ``aging_step``           92     0.120
   Age grid          ``u_tile0_gate``             ``phase[1]``             64     0.120
   Age grid          ``u_tile1_gate``             ``phase[2]``             64     0.120
   Age grid          ``u_tile2_gate``             ``phase[3]``             64     0.120
   Age grid          ``u_macro.u_capture_gate``   ``capture``              32     0.600
   Planner           ``u_tables_gate``            ``phase[1]``             348    0.120
   Planner           ``u_steps_gate``             ``phase[0]``             263    0.120
   Planner           ``u_best_gate``              ``phase[6]``             92     0.120
   Planner           ``u_sample_gate``            ``start_now``            85     0.120
   Planner           ``u_state_gate``             ``load_now | phase[7]``  82     0.120
   Planner           ``u_fallback_gate``          ``phase[2]``             37     0.120
   Path queue        ``u_memory.u_capture_gate``  ``read_pending``         32     0.000
   ================  ===========================  =======================  =====  ==============

The decision gates open once in eight cycles (6002 decisions in 50,047
cycles). The age grid's capture flop loads on 0.600 of edges, and the path
queue's never, since every point passes the queue's memory by its bypass.

3. Candidate groups
===================

The enable groups of 8 flops or more are given in the table below, with the
decision for B0. Register names are given without their unit's instance
path. The 16 groups of fewer than 8 flops hold 34 flops and keep their
multiplexers.

.. table:: Enable groups of A1, workload rates

   ================  =====================================  =====================================  =====  =====  ===========
   Unit              Registers                              Enable                                 Flops  Rate   B0
   ================  =====================================  =====================================  =====  =====  ===========
   Register file     ``ack_rdata``, ``ack_err``             ``access``                             33     0.000  gated
   Register file     ``dwell_low``, ``dwell_high``,         ``write_strobe & (index == DWELL)``    24     0.000  gated
                     ``threshold``
   Register file     ``points_low``, ``points_low_full``    ``point_strobe``                       17     0.120  gated
   Register file     ``records_low``, ``records_low_full``  ``record_strobe``                      17     0.038  gated
   Register file     ``points_high``                        ``point_strobe & points_low_full``     16     0.000  gated
   Register file     ``power_low``, ``power_high``          ``write_strobe & (index == POWER)``    16     0.000  gated
   Register file     ``records_high``                       ``record_strobe & records_low_full``   16     0.000  gated
   Register file     ``subframes``                          ``sync_strobe``                        16     0.000  gated
   Register file     ``underruns``                          ``underrun_strobe &``                  16     0.839  kept
                                                            ``(underruns != 16'hFFFF)``
   Register file     ``start_az``, ``start_el``             ``write_strobe & (index == START)``    13     0.000  gated
   Register file     ``max_az_step``, ``max_el_step``,      ``write_strobe & (index == LIMITS)``   10     0.000  gated
                     ``acc_az``
   Register file     ``age_weight``, ``step_weight``        ``write_strobe & (index == WEIGHTS)``  8      0.000  gated
   APB bridge        ``req_addr``, ``req_wdata``,           ``setup``                              45     0.001  gated
                     ``req_write``
   APB bridge        ``apb_rdata``                          ``answer | refuse``                    32     0.001  gated
   Path queue        ``output_data[0]``                     specification, section 15              32     0.120  gated
   Path queue        ``output_data[1]``                     specification, section 15              32     0.000  gated
   Path queue        ``stored``                             ``write ^ read``                       9      0.000  gated
   Path queue        ``read_address``                       ``read``                               8      0.000  gated
   Path queue        ``write_address``                      ``write``                              8      0.000  gated
   Frame sequencer   ``count``, ``clear_addr``,             ``(state == INIT) |``                  48     0.072  gated
                     ``age_clear_addr``                     ``(state == CLEAR)``
   Slice N (0 to 3)  ``rmw_addr``, ``rmw_mask``,            ``rmw_read``                           24     0.083  gated
                     ``rmw_prio``
   Ingest            ``cmd_group``, ``cmd_word``,           ``issue``                              48     0.112  gated
                     ``cmd_mask``, ``cmd_prio``
   Ingest            ``head``                               ``pop | ~head_valid``                  46     0.882  kept
   Ingest            ``project_*``, five registers          ``pop``                                46     0.035  gated
   Ingest            ``tail``                               ``~tail_valid``                        46     0.947  kept
   Ingest            ``az_low``, ``az_high``, ``el_low``,   ``project_valid``                      34     0.035  gated
                     ``el_high``, ``box_prio``
   Age grid          ``clear_az``, ``clear_el``             ``point_valid``                        11     0.120  not planned
   Age grid          ``aging_addr``                         ``aging_step``                         8      0.120  not planned
   ================  =====================================  =====================================  =====  =====  ===========

Three groups are kept on their multiplexers because they load on most
edges. ``UNDERRUNS`` counts in every cycle that the mirror drive is ready
and the queue is empty, which in the workload is 0.839 of the edges. The
ingest skid buffer loads a free entry from the record port whether or not a
record arrives, so that the port's valid drives only the valid bits, and its
entries load on 0.882 and 0.947 of the edges. The age grid's two groups
would pay (about 44 and 31 uW) but are not among the units that the
architecture's power revision gates, and they stay as in A1 until that
changes.

4. Patch and expected saving
============================

``b0/power.patch`` adds the 26 gates of the specification's section 15 over
624 flops. The saving of each unit is estimated as the clock pin power of
its gated flops times the share of edges that the gate stops, less the new
gates' own clock pins. The clock pin power per flop is each unit's mean over
its ungated flops in run 16 (for example 1.283 mW over 223 flops in the
register file, 5.75 uW). A gate's pin is taken at 3.7 uW at 140 MHz and
1.3 uW at 50 MHz. The estimate is given in the table below.

.. table:: Expected saving of the power patch, workload

   ===============  =====  =====  ==========  ===========  ==========  ======
   Unit             Gates  Flops  Pin a flop  Gated pins   Gated pins  Saving
                                  (uW)        before (uW)  after (uW)  (uW)
   ===============  =====  =====  ==========  ===========  ==========  ======
   Register file    11     186    5.75        1,070        16          1,014
   APB bridge       2      77     2.16        166          0           164
   Frame sequencer  1      48     5.75        276          20          253
   Ingest           3      128    4.76        610          39          560
   Path queue       5      89     5.87        523          23          482
   Slices 0 to 3    4      96     4.78        459          38          406
   Total            26     624    .           3,104        135         2,877
   ===============  =====  =====  ==========  ===========  ==========  ======

The after column holds the flops' pins on the edges that still pass, and the
saving subtracts 91 uW for the 26 gates. The estimate of 2.9 mW exceeds the
architecture's 2.0 mW for the register groups and the ingest queue, because
the response, frame and path queue registers were added to the groups and
because the run 16 means already count the higher clock pin power of a
held flop. It leaves out the tree cells below each gate, which also stop,
and the removed multiplexers' own power. It is an estimate until the B0
layout's sign-off gives ``power_mw``.

``make b0-enables-b0`` counts the same workload on the B0 RTL. Every new
gate opens on exactly the edges of its A1 group plus the 24 edges of the
power-up reset, for example ``u_frame.u_count_gate`` on 3608 and
``u_ingest.u_command_gate`` on 5617.

5. Faults found while bringing up the patch
===========================================

The first patch failed every bench run with the configuration registers at
0::

   BENCH FAIL read START 0x014: 0x00000000 slverr 0, expected 0x00002040 (mask 0xffffffff)
   BENCH FAIL read LIMITS 0x018: 0x00000000 slverr 0, expected 0x00020408 (mask 0xffffffff)

The bench drives ``rst_core_n`` low at time 0, where Verilator's initial
value is already 0, so no reset edge reaches the registers' asynchronous
reset. In A1 they were reset by the clock edges
during the reset, and behind a closed gate they saw none. Each gate whose
registers have a reset now also opens while the reset is asserted.

The second failed the test-mode run::

   BENCH FAIL read START in test mode 0x014: 0x00000000 slverr 0, expected 0x00001234 (mask 0xffffffff)
   BENCH FAIL path_valid high during the clear after reset at cycle 14436

With ``scan_mode`` on the gates' test input, every new gate passed every edge
in test mode. ``START`` then took the write data of the next transfer, and
the path queue's fill count counted down from 0 and raised ``path_valid``.
Section 12 of the interface specification requires the registers and the
path queue to behave in test mode as in functional mode. The new gates now take
``scan_en`` on their test input, which is 1 in shift and 0 in test mode.
The architecture names ``scan_mode`` for them, and this change is open for
its review.

6. Checks on B0
===============

The checks on the B0 RTL of ``make b0-rtl`` are given in the table below,
next to A1's figures of run 14.

.. table:: Checks on B0 against A1

   ====================================  ==================  ==================
   Check                                 A1 (run 14)         B0
   ====================================  ==================  ==================
   Sign-off lock, design, bench          2, 14, 16 of 16     2, 14, 16 of 16
   Workload, cycles a point              8.000               8.000
   Coverage, lines                       99.8% (868 of 870)  99.8% (890 of 892)
   Coverage, branches                    99.3% (294 of 296)  99.3% (287 of 289)
   Mutants, all modules                  28 of 30            28 of 30
   Mutants, control logic                20 of 20            19 of 20
   Gate list (``make b0-gates``)         .                   26 gates, pass
   Proof against A1 (``make b0-proof``)  .                   9 units, pass
   ====================================  ==================  ==================

The sign-off runs were ``signoff run signoff/sched_b0.toml --only
lock,design,bench --out build/signoff/b0_bench`` (1 min 41 s) and ``--only
coverage,mutants --out build/signoff/b0_mut`` (2 min 42 s). The mutant draw
follows the expressions' text, so B0 draws other mutants than A1. Three
survive, and the locked bench takes no new test for B0::

   note: survivor 0 (all): .../sched_clock_gate.sv:12: g_slice[0].u_slice.u_bank_a.u_capture_gate.test_enable
     stuck at 0 at pin SCE of u_planner.u_tables_gate.u_cell
   note: survivor 1 (all): .../sched_planner.sv:731: bit 2 of '{4{row_hot[row]}} & row_group_table[row][slice]'
     stuck at 0, in the logic of u_planner.next_group
   note: survivor 97 (control): .../sched_regs.sv:395: u_regs.records_low_full is never reset

Survivors 0 and 1 are the two of A0's first draw, whose causes are given in
section 2 of the verification document. Survivor 97 is A1 logic. The carry flag of
``RECORDS`` is 1 only while the low half reads 0xFFFF, and no run resets the
core in that interval, so a flag left set by a missing reset is never
carried into the upper half. The uncovered lines are the increment of
``points_high`` and its branch, since no run passes 65,535 points, and the
``row_over`` arm of the planner's cost size, both as in A1.

The gate list compares each new gate's flops with their enables in A1. It
found every gate on one A1 enable, equal to the gate's enable with the reset
term released, and failed on its failing case
(``tests/cases/b0_gates_bad``)::

   GATES PASS: 26 new gates over 624 flops, each on one enable of its flops
   GATES FAIL: Register file u_power_gate: serves two enables: (index == 4) & write_strobe (4 flops);
     (index == 9) & write_strobe (16 flops)

``make b0-proof`` (``b0/b0_proof.py``) proves each unit that the patch
changes equal to A1's. Both copies are elaborated by Yosys, every clock gate
of either becomes a load enable on its flops with its clock input as their
clock, ``scan_en`` is held at 0, the SRAM macros are cut out at their pins,
and ``equiv_make``, ``equiv_simple -seq 2`` and ``equiv_induct -seq 2`` match
the copies at their registers and outputs. A unit that Yosys leaves
unproven, or that runs past 600 s, fails. Every other RTL file must equal
A1's, and ``sched.sv`` may differ only by the ``scan_en`` connections. The
nine proofs took 1 min 42 s with 4 threads::

   PROOF PASS: sched_regs: 290 register and output bits proved equal, 11 gates (0 in the reference), 0 macros cut
   PROOF PASS: sched_apb_bridge: 91 register and output bits proved equal, 2 gates (0 in the reference), 0 macros cut
   PROOF PASS: sched_frame: 75 register and output bits proved equal, 1 gates (0 in the reference), 0 macros cut
   PROOF PASS: sched_ingest: 307 register and output bits proved equal, 3 gates (0 in the reference), 0 macros cut
   PROOF PASS: sched_pathq: 359 register and output bits proved equal, 6 gates (1 in the reference), 1 macros cut
   PROOF PASS: sched_slice COLUMNS=9 SLICE=0: 1725 register and output bits proved equal, 9 gates (8 in the reference), 2 macros cut

The three other slices gave the same line. The frame sequencer's copies of
the count are proved by the induction, because one cycle from any state
makes A1's copies equal to its count. The failing case
(``tests/cases/b0_proof_bad``) widens the enable of ``output_data[1]``::

   PROOF FAIL: sched_pathq: 32 of 359 register and output bits unproven, first output_data[31], 6 gates (1 in the reference), 1 macros cut

The same proof on the whole block (12,610 equivalence points, the planner
and age grid included) was undecided after 1400 s, with 3174 points proved
by ``equiv_simple``, and is not part of the target. The proof holds with
``scan_en`` at 0 only, and so covers functional mode and test mode, not
shift.

7. Not measured
===============

The rates come from the RTL elaborated by Yosys. The 12 flops of the
register file, 12 of the path queue and 15 of the frame sequencer that load
on every edge in Yosys's reading were not counted, since their enables, if
any, lie in logic that no single multiplexer holds (the path queue's
``occupancy`` among them). The power figures are estimates from run 16's
A0 layout, and no B0 layout or power analysis was run. Timing of the new
enables at their gates was not checked, and the B0 layout must show it.
