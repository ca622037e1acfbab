.. ====================================================================
.. 07_routing_marker.rst : the Metal1 marker at a flop's output pin
.. ====================================================================

===========================================
Run 7: the Metal1 marker at a flop's output
===========================================

Run 5's routing check failed on one marker::

   fail rules/Metal_Spacing/Metal1: 1 ... g_slice[0].u_slice.window[44]
   at 877.237 1068.900 um

The check runs the open router's checker on three tilings of the die and
keeps what all three find. Its tile reports give the two shapes of the
marker: (876.920, 1068.740)-(877.210, 1068.820) in one tiling and
(877.180, 1068.795)-(877.295, 1069.005) in the other two.

Both lie at the output pin ``Q`` of ``g_slice[0].u_slice.window[44]``, an
``sg13g2_sdfrbpq_1`` placed MX at (860.64, 1065.96) um, with a fill cell
abutting it on the east. The pin is a Metal1 bar 0.26 um wide with a jog to
x = 877.21 um between y = 1068.275 and 1068.740 um. The router reached it by
a Metal1 stub on the track at y = 1068.90 um, from the bar to a Via1 beside
the cell at x = 877.44 um, and filled the 0.08 um notch between the jog and
the stub with three patches::

   NEW Metal1 ( 877065 1068900 ) RECT ( 115 80 230 105 )
   NEW Metal1 ( 877065 1068900 ) RECT ( 115 -105 230 -80 )
   NEW Metal1 ( 877065 1068900 ) RECT ( 115 -160 145 -105 )

The merged metal has no gap, and the KLayout deck passes it. The router's
own checker also passes it, on its database and on the DEF read back, while
the open router checker flags it on the same DEF. Which patches it flags
depends on the gcell grid: a check of the whole DEF on the default grid found
26 other markers of the same shapes (0.29 x 0.08 um on Metal1 beside pin
jogs, and short Metal2 patches) but not this one. The DEF holds 64 nets with
this patch pattern, all at flop outputs beside a jog, so the marker is one of
a class and could come back in any build or in the A1 reroute.

The fix keeps vias onto Metal1 pins inside the pin, through the flow's
``VIA_IN_PIN_MIN_LAYER`` and ``VIA_IN_PIN_MAX_LAYER`` (both Metal1), read by
the pin access at global route and by detailed routing. As a test on run 5's
routed database, the wires of the 64 nets were removed and routed again with
the same setting (6 s). The via went onto the bar of ``Q``
(``Via1_YY`` at 877.025, 1067.220 um), no net kept the patch pattern, the
router reported no violation, and the sign-off's routing check on that DEF
passed::

   PASS  routing      6 of 6 items passed, 416 s

.. table:: Routing check

   =======================  ============  ===================
   Figure                   Run 5         Run 5, 64 nets again
   =======================  ============  ===================
   Markers in all tilings   1             0
   Nets with the patches    64            0
   Wire length              2,717,435 um  2,717,467 um
   =======================  ============  ===================

The setting is in ``flow/config.mk`` for every later build, and the A1 reroute
passes the same options to detailed routing. Run 8 routes the whole block
with it.
