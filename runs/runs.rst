.. ====================================================================
.. runs.rst : table of the runs that decided something
.. ====================================================================

==============
sched runs
==============

Each run below decided something about the design or the flow. Its record
gives the reports, the diagnosis and the fix that followed. Slacks are at the
slow corner with 5% derates and the full setup uncertainty, with ideal clocks
before the clock tree. Hold is at the fast corner. Area is the standard-cell
area without macros. A dot means that the stage was not reached.

.. table:: Runs

   ===  ===============================  ====================  ========  ==========  ========  ========  =====  ==========
   No.  Run                              Stage reached         WNS (ns)  TNS (ns)    Hold      Overflow  DRC    Area (um2)
   ===  ===============================  ====================  ========  ==========  ========  ========  =====  ==========
   1    Trial synthesis, 32 candidates   synthesis             -1.11     -78.3       .         .         .      388,735
   2    First placement, 32 candidates   detailed placement    -3.36     -892.2      .         .         .      .
   3    Loop stages, 36 candidates       synthesis             -0.86     -7.2        .         .         .      537,431
   4    Placement, 36 candidates         placement repair      +0.84     0.0         +0.045    0         .      683,276
   5    First whole sign-off             GDS, sign-off         +0.311    0.0         +0.035    0         1      715,608
   6    Register pairing diagnosis       sign-off rtl check    .         .           .         .         .      .
   7    Routing marker, 64 nets again    detailed route        .         .           .         .         0      .
   8    Rebuild with both fixes          GDS, part sign-off    +0.085    0.0         +0.056    0         0      .
   9    Designed core clock              GDS, part sign-off    +0.156    0.0         +0.074    0         0      728,176
   10   A0 from a clean checkout         GDS, sign-off PASS    +0.156    0.0         +0.074    0         0      728,177
   11   A1 design-in on run 5's layout   ECO reroute           .         .           .         .         0      .
   12   A1 on run 10's layout            GDS, sign-off PASS    +0.156    0.0         +0.074    0         0      728,177
   13   Release runs of A0 and A1        release sign-off      +0.156    0.0         +0.074    0         0      728,177
   14   A1 mutant survivors answered     bench, mutants        .         .           .         .         .      .
   15   Views at their corners' RC       hand-off views        .         .           .         .         .      .
   16   Workload power breakdown         power analysis        .         .           .         .         .      .
   17   Release 1.0.1 of A0 and A1       release sign-off      +0.156    0.0         +0.074    0         0      728,177
   18   B0 enable rates, power patch     RTL, bench, proof     .         .           .         .         .      .
   19   B0 clock tree trials             clock tree            +0.748    0.0         +0.100    .         .      .
   20   B0 trial spare-flop ECO          ECO reroute           +0.608    .           +0.057    .         0      .
   21   B0 workload power breakdown      power analysis        .         .           .         .         .      .
   22   B0 to GDS and sign-off           GDS, sign-off         +0.362    0.0         +0.051    0         0      711,076
   23   Release 1.1 of A0, A1 and B0     release sign-off      +0.362    0.0         +0.051    0         0      711,076
   24   B0 trees built by the script     GDS, sign-off         +0.213    0.0         +0.054    0         0      702,367
   25   Release 1.2 of A0, A1 and B0     release sign-off      +0.213    0.0         +0.054    0         0      702,367
   26   B0 trim, APB bridge ungated      GDS, sign-off         +0.519    0.0         +0.062    0         0      698,363
   27   Release 1.3 of A0, A1 and B0     release sign-off      +0.519    0.0         +0.062    0         0      698,363
   28   B0 at 6.25 ns, by path class     timing, B0 routed     -0.359    -8.976      +0.067    .         .      .
   29   C0 from RTL to GDS               GDS, sign-off         +0.072    0.0         +0.071    0         0      728,327
   30   Release 1.4, A0, A1, B0 and C0   release sign-off      +0.072    0.0         +0.071    0         0      728,327
   31   C0 tree cells within target      GDS, sign-off         +0.239    0.0         +0.083    0         0      729,541
   32   Release 1.5, A0, A1, B0 and C0   release sign-off      +0.239    0.0         +0.083    0         0      729,541
   33   Tests for mutant survivors       bench, mutants        .         .           .         .         .      .
   34   Flow's drop at the feed points   final report          .         .           .         .         .      .
   35   Release 1.6, A0, A1, B0 and C0   release sign-off      +0.239    0.0         +0.083    0         0      729,541
   36   D0 trial outline, by region      global route          +0.552    0.0         +0.101    0         .      .
   37   D0 layout and sign-off           GDS, sign-off         +0.324    0.0         +0.062    0         0      695,356
   38   Release 1.7, A0 to D0            release sign-off      +0.324    0.0         +0.062    0         0      695,356
   39   C0 view constraints, own file    hand-off views        .         .           .         .         .      .
   40   Interrupt events across resets   RTL bench             .         .           .         .         .      .
   ===  ===============================  ====================  ========  ==========  ========  ========  =====  ==========

Runs 8 and 9 give the sign-off's slack check alone, and their DRC count is
the router's. Run 9's area is the placed standard-cell area at detailed
routing. Run 5's figures are the sign-off's own, from extracted parasitics with
propagated clocks, and its DRC count is the router checker's one Metal1
marker (the KLayout DRC deck found none). Run 4's WNS before the placement repair was -3.26 ns (TNS -263.7 ns). Its
overflow is that of a trial global route on Metal1 to Metal5 with the flow's
layer adjustments. Synthesis slacks are the synthesis tool's own estimate,
before any repair. Areas of runs 1 and 3 are synthesized areas, and that of run 4 is the placed area with scan flops, ties, spares and repair buffers.

Run 19's slacks are the layout tool's own after repair at the clock tree
stage on B0's placement, and run 20's those of the ECO's own extraction.
Run 22's are the sign-off's, of the second B0 layout, and run 23's those of
B0, whose layout it repeats; A0 and A1 repeat run 17. Run 24's are the
sign-off's of B0 with the trees that the layout script builds, and run 25's
those of B0, whose layout it repeats. Run 26's are the sign-off's of B0 with the trimmed trees and the APB
bridge without gates, whose record check failed only on the figures that
run 25 had recorded, and run 27's those of B0, whose layout it repeats. Run 28's slacks are those of
B0's released layout at 6.25 ns on its sign-off's parasitics, before any
RTL change. Run 29's are the sign-off's of C0 at 6.25 ns, and run 30's
those of C0, whose layout it repeats; A0, A1 and B0 repeat run 27. Run 31's
are the sign-off's of C0 with 1x chain stages and no unloaded tree cells,
whose record check failed only on the setup slack that run 30 had recorded,
and run 32's those of C0, whose layout it repeats; A0, A1 and B0 repeat
run 27. Run 34 reran only the final report on the layouts of release 1.5,
so its row holds no figures of its own. Run 33 changed the bench and added checks
and proofs, with no layout. Run 35's figures are those of C0, whose layout
and recorded figures it repeats from run 32; A0, A1 and B0 repeat run 27.

Run 36's slacks are the layout tool's own at global route of the trial
outline, and its overflow counts tracks over their capacity; 326 gcell edges
were over the adjusted capacity, all with free tracks. Run 37's are the
sign-off's of D0's last layout, with the spare flops beside their gates and
the APB tap at its pin, and its area the sign-off's cell area.
Run 38's figures are those of D0, whose layout and recorded figures it
repeats from run 37; A0, A1 and B0 repeat run 27, and C0 run 32.
Run 39 made the hand-off views again on the released layouts, so its row
holds no figures of its own. Run 40 added an RTL bench and rebuilt A0 and
D0 only to read their final reports, with their DEFs unchanged, so its row
holds no figures of its own.
