.. ====================================================================
.. 10_a0_signoff.rst : A0 rebuilt from a clean checkout and signed off
.. ====================================================================

=======================================================
Run 10: A0 rebuilt from a clean checkout and signed off
=======================================================

``make signoff SIGNOFF_FLAGS=--record`` was run in a fresh clone of commit
48f2b49. It synthesized the block, ran the layout flow to GDS with the
designed clock tree of run 9, ran the project's own checks, built the A1
respin and the hand-off views, and then ran the whole sign-off of A0 and of
A1 (run 12). The routed layout is the same as run 9's: a rebuild of the
same inputs in another folder gave a DEF with the same checksum.

A first try at commit 2a8126a stopped before the sign-off, at the corner
check of the timing views. Two setup times at the scan inputs were 2 ps
longer at the typical corner than at the slow one (``scan_in[3]``: 0.0958
against 0.0936 ns). A setup time of a timing view is the input path's delay
less the clock insertion, so near zero its order by corner is no fault, and
the check now orders setup times only from 0.5 ns up (integration notes,
section 8). Swapped views still fail on 90 arcs.

The whole sign-off of A0 passed::

   PASS  slack        39 of 39 items passed, 370 s
   PASS  routing      6 of 6 items passed, 701 s
   PASS  clocks       16 of 16 items passed, 729 s
   PASS  rtl          7 of 7 items passed, 1058 s
   PASS  gatesim      24 of 24 items passed, 908 s
   PASS  mutants      2 of 2 items passed, 1141 s
   PASS  drc          3 of 3 items passed, 1149 s
   figures: bench_cycles_per_point=8 synth_cells=34605 ... power_mw=27.381
   period_ns=7.142 setup_slack_ns=0.15648 hold_slack_ns=0.074426
   SIGNOFF PASS sched: 28 passed; not applicable: lock, frozen, rebuilt,
   levels, faults, record

The lock check found no locked folder beside this clone and was not
applicable there. The repeat in run 12, from a clone beside the locked
limits, passed it with the same figures (29 passed), and
``runs/signoff.csv`` holds that repeat's figures. A1 failed in this run, as
run 12 gives.

The project's own checks of the same ``make signoff`` passed: the floorplan
and scan check (56.02% utilization at the floorplan, spares 4.28% of the
cell area with the farthest cell 90.7 um from a cluster, chains of 490 and
491 flops and 86 on the APB chain), the scan shift through all twelve chains,
the four-state reset check on the RTL and on the routed netlist, the layer
XOR of A0 and A1, and each of their fault cases.

.. table:: A0 before and after the closure runs

   =============================  ===================  ===================
   Figure                         Run 5                Run 10
   =============================  ===================  ===================
   Verdict                        SIGNOFF OPEN         SIGNOFF PASS
   Setup, slow corner             +0.311 ns            +0.156 ns
   Hold, fast corner              +0.035 ns            +0.074 ns
   Flop insertion, clk_core       2.571 to 2.658 ns    2.040 to 2.140 ns
   Flop skew, clk_core            0.087 ns             0.100 ns
   Hold buffers, tree step        914                  249
   Routing markers                1                    0
   ``[[retimed]]`` registers      20                   0
   Static IR drop                 1.59%                1.63% (19.5 mV)
   Power, workload                24.9 mW              27.4 mW
   Cell area                      715,608 um2          728,177 um2
   Mutants caught                 26 of 30             28 of 30
   =============================  ===================  ===================

Setup fell by 0.155 ns against run 5. The worst path is now the age macro's
read into its capture flop, with the macro's clock 0.47 ns ahead of the
flops, where run 5's was the age term into the score. The rebuild of run 8
started from a new synthesis (34,615 cells against 34,563), whose worst path
on the stock tree left only +0.085 ns, so the designed tree gained 0.071 ns
on the same placement (run 9). Power rose by 2.5 mW, mostly in the clock
network of the designed tree.

Hold is the figure that a metal-only change can eat. The flow's own final
report read +0.076 ns of hold and the sign-off +0.074 ns, so the two now
agree within 2 ps, against 10 ps in run 5, where the stock tree's 2.6 ns of
insertion put 5% derates on a longer uncommon clock path. The worst hold
endpoint is the write data of slice 0's bank A at the west column, about 1,000 um
from the spare clusters that A1 uses, and the A1 reroute touches only the
nets of its 28 spare cells. A0 leaves +0.074 ns at the fast corner, and A1
keeps the figure that run 12 gives.
