.. ====================================================================
.. 40_reset_events.rst : interrupt events across core resets
.. ====================================================================

================================================
Run 40: interrupt events across core resets
================================================

This run took a fault of the RTL, the reset of the frame sequencer's
sync-missed event flop removed (line 138 of ``rtl/sched_frame.sv``,
``evt_sync_missed <= 1'b0;``), measured it against the sign-off's bench and
the four-state reset check, added a bench that shows it at the ports, and
read the layout flow's drop analysis in the final reports of A0 and D0. No
RTL, constraint, layout script or locked file changed, and no layout moved.

1. The fault against the existing checks
========================================

The fault was patched into a clone with the files of commit fb7a5fe
(``tests/cases/reset_events_bad/sync_missed_unreset.patch``). There::

   signoff run signoff/sched.toml --only design,bench
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 49 s

and ``make xcheck`` printed ``XCHECK PASS``: that check judges the control
outputs, and ``apb_irq`` stays 0 there because ``INT_ENABLE`` resets to 0.

With the fault, the flop keeps its value through a core reset, and the
register file, which leaves reset on the same edge, loads it into
``INT_STATUS.SYNC_MISSED`` on the first edge after the release. Two inputs
show this at the ports:

- an unknown start with the reset low before the first clock edge: the
  flop is unknown through the reset, and ``INT_STATUS`` reads unknown in bit
  1 after it (in a two-state simulation, 1 when the flop starts at 1);
- a core reset asserted in the cycle after the ``clk_core`` edge that takes
  a ``path_sync`` pulse with the build frame not complete: the flop holds 1
  through the reset, and ``SYNC_MISSED`` is set after it, although the
  interface specification resets every register on ``rst_core_n``
  (sections 8 and 10).

2. The bench
============

``tests/reset_events/sched_reset_events_tb.sv`` is a directed four-state
bench of those rules, run by ``make reset-events`` on the RTL of A0, A1, B0
and C0 (D0's RTL is B0's). Its cases are listed in the verification
document, section 3. The testbench, model and design file are locked, so
the bench stands beside them, outside the sign-off's bench runs. It passed
on all four copies::

   build/checks/reset_events/a0/sim.log   RESET EVENTS PASS: 11 cases
   build/checks/reset_events/a1/sim.log   RESET EVENTS PASS: 11 cases
   build/checks/reset_events/b0/sim.log   RESET EVENTS PASS: 11 cases
   build/checks/reset_events/c0/sim.log   RESET EVENTS PASS: 11 cases

3. The planted fault
====================

``make reset-events-fault`` applies the fault's patch to A0's RTL and to
B0's (the hunk applies to B0's file at an offset of 26 lines) and requires
the bench to fail on each, with a miss in the power-up case and an
``INT_STATUS`` of 0x2 after a core reset. It printed::

   the reset events check caught the planted fault in 8 of 11 cases on ./rtl
   the reset events check caught the planted fault in 8 of 11 cases on build/b0/src/rtl

The log has a line for each read or ``apb_irq`` watch that missed. The
first three on A0's copy (the third folded here)::

   power-up: INT_STATUS 0x0000000X apb_slverr 0, expected 0x00000000 apb_slverr 0
   power-up: apb_irq x in 12 of 12 clk_apb cycles with every event enabled, expected 0
   core reset asserted 0.50 ns after the clk_core edge that takes a path_sync pulse:
       INT_STATUS 0x00000002 apb_slverr 0, expected 0x00000000 apb_slverr 0

and the same ``INT_STATUS`` and ``apb_irq`` misses for the resets at 1.50,
3.00, 5.00 and 6.54 ns, for both resets at 1.00 ns, and for the pulse held
into a reset, on both copies. The resets at 8.14 and 15.28 ns pass with the fault, because
the flop has loaded 0 on the edge after the pulse. The case with no reset
passes as well, since the fault changes nothing outside a reset.

4. The flow's drop analysis
===========================

A0 and D0 were built to their final reports from the committed files
(``make final``, ``make d0-final``). Their final DEFs equal release 1.3's
(``09697850ad7ce762a0a3e3370c01e96a``) and run 37's
(``7cc1a9dda72652e531cd793e2b46c151``). In both ``6_report.log`` files the
stock analysis without sources is skipped, because ``flow/final_pre.tcl``
clears its nets::

   IR drop analysis for power nets is skipped because PWR_NETS_VOLTAGES is undefined
   IR drop analysis for ground nets is skipped because GND_NETS_VOLTAGES is undefined

and the analysis of ``flow/final_post.tcl`` reads the committed feed points
(``VDD.vsrc``, ``VSS.vsrc``) and gives, at the flow's vectorless power, the
figures in the table below (``supply_drop.rpt``). They equal those of run 34
(A0) and run 37 (D0), which the README's known limits give. B0 and C0 were
not built in this run.

.. table:: Drop in the flow's final report

   ========  ==========  ===============  ===============
   Layout    Power       VDD              VSS
   ========  ==========  ===============  ===============
   A0        62.70 mW    4.16% (49.9 mV)  4.93% (59.2 mV)
   D0        52.60 mW    2.62% (31.5 mV)  2.92% (35.0 mV)
   ========  ==========  ===============  ===============

5. CI
=====

``.ci/run`` in a fresh clone of fb7a5fe, run with ``env -i`` and an empty
home folder, ended with exit status 0 in 582 s (9 min 42 s), partly beside
the build of A0's layout of section 4. Its log holds ``RESET EVENTS PASS:
11 cases`` for each of the four copies and both lines of section 3.
