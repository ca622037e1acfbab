.. ====================================================================
.. 01_trial_synthesis.rst : first synthesis and the window size
.. ====================================================================

======================================
Run 1: trial synthesis and window size
======================================

The first complete RTL was synthesized at the slow corner with every register
kept by name, at ``CANDIDATES = 32`` and again at 36. The counts by unit,
buffers and ties aside, are given in the table below.

.. table:: Cells by unit

   ===================  ======  ======
   Unit                 32      36
   ===================  ======  ======
   Slices (four)        14,750  17,397
   Planner              5,559   5,942
   Ingest               1,207   1,213
   Registers            1,169   1,266
   Top                  663     683
   Path queue           519     526
   Age                  483     494
   Bridge               250     249
   Frame                49      47
   Total                24,653  27,821
   ===================  ======  ======

The planned size is about 31,000 cells, and the architecture supports 16 to 36
candidates. Even 36 stays below the plan, so the design is built at 36, the
nearest setting. The planner is above its budget of 3,000 and the slices are
below theirs. No function was added to reach a size.

The synthesis estimate at 32 gave a worst slack of -1.11 ns (TNS -78.3 ns),
with the longest path from ``trk_valid`` through a 32-bit counter increment to
``u_regs.records[30]``. The fallback step and the age-to-score cycle were the
longest inner paths. Both were taken up in run 3.

Not run: placement at 36 before run 3.
