.. ====================================================================
.. 03_loop_stages.rst : loop restructured at 36 candidates
.. ====================================================================

===================================
Run 3: loop stages at 36 candidates
===================================

The RTL was changed for the paths of runs 1 and 2, and the default window
became 36 candidates. The changes and their effect on the synthesis estimate
are given in the table below.

.. table:: Synthesis slack by path

   ==================================  ==========  =========
   Path                                Before      After
   ==================================  ==========  =========
   Fallback step (edge 1)              -0.877      met
   Best of the row                     -0.843      +0.151
   Age to score                        -0.46       -0.026
   ``trk_valid`` to ``RECORDS``        -0.39       +2.08
   WNS / TNS                           -0.877 /    -0.857 /
                                       -43.3       -7.2
   ==================================  ==========  =========

The best of the row became an all-pairs compare with a one-hot select, the age
weight became a table applied per age entry before the age reaches the
scorers, the fallback arithmetic was spread over three stages, and the
counter strobes were registered. The cells by unit rose from 27,821 to
31,766, almost all in the slices (local compares and the all-pairs select).

The loop's behaviour was checked unchanged by a smoke run against a private
model at 16, 32 and 36 candidates, with the same points for the same seed
before and after the change.
