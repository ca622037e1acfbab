.. ====================================================================
.. 36_d0_trial.rst : D0 trial outline, routing demand by region
.. ====================================================================

==================================================
Run 36: D0 trial outline, routing demand by region
==================================================

D0 puts B0's design into at most 90% of A0's die (2,009,971 um2). Before
any script was tuned, B0's scan-inserted netlist with its spares was placed
and globally routed in a trial outline with A0's topology and B0's
configuration, changed only in its outline and placement density
(``flow/config_d0_trial.mk``, ``make d0-trial-grt``). The routing demand was
then measured by region (``make d0-trial-route-regions``) beside A0's global
route of release 1.6 (``make a0-route-regions``), and the outline, pins and
east edge of D0 were derived from it.

1. Trial outline
================

The floorplan script sized the trial from the netlist at 68% utilization
and A0's aspect ratio of 1.3, with the ingest strip at A0's width of
52.32 um. The IO placer set the pins within the edges of ``flow/pins.tcl``,
and the placement density was 0.74, six points over the utilization as in
A0. The outline it derived is given in the table below.

.. table:: Trial outline

   =================================  ===========================
   Item                               Trial
   =================================  ===========================
   Die                                1,612.32 x 1,247.40 um
   Die area                           2,011,208 um2 (goal 2,009,971)
   Core                               1,592.16 x 1,224.72 um
   Utilization with spares            67.96%
   Channel height                     64.26 um, 17 rows
   West of the column / east of it    52.32 um / 755.36 um
   =================================  ===========================

The trial is 1,237 um2 over the goal, which the first fixed outline
removes (section 3).

2. Demand by region
===================

The router's own report gives the demand of each layer over the whole
block. The trial runs Metal2 and Metal3 four to six points higher than A0.

.. table:: Global route by layer, the router's report (usage %)

   ==========  =======  =======
   Layer       A0       Trial
   ==========  =======  =======
   Metal1      14.7     21.9
   Metal2      50.2     54.3
   Metal3      49.8     55.3
   Metal4      33.8     37.5
   Metal5      20.4     22.7
   ==========  =======  =======

Neither global route overflows the tracks. The router reports the gcell
edges whose demand exceeds the capacity left after the layer adjustments of
``flow/fastroute.tcl``, and every one of them still has free tracks: 143
edges by 226 tracks on A0, and 326 edges by 605 tracks on the trial. Its
tightest area is (1,281.6, 432.0) to (1,310.4, 460.8) um on A0 at 104% of
what detailed routing can fill, and (1,238.4, 417.6) to (1,267.2, 446.4) um
on the trial at 105%, in both below the west end of the path queue macro.

``scripts/route_regions.py`` counts the same demand from the route guides,
one track for each gcell boundary that a wire crosses, against the adjusted
capacity. Its whole-block totals lie within 2% of the router's on Metal2 to
Metal5. By region it gives the figures below, in usage % of each layer and
the number of gcells over their adjusted capacity.

.. table:: Demand by region, A0 and trial (usage %, gcells over 100%)

   =============  ======  ======  ======  ======  ======  ======  ======  ======
   Region         A0 M2   A0 M3   A0 M4   A0 >    Tr M2   Tr M3   Tr M4   Tr >
   =============  ======  ======  ======  ======  ======  ======  ======  ======
   Block          44      45      29      404     48      51      32      522
   West strip     40      15      32      28      41      16      35      49
   Channel 0      43      65      16      5       55      78      20      11
   Channel 1      46      70      17      4       52      79      19      6
   Channel 2      46      72      16      7       52      79      21      20
   Channel 3      43      66      15      5       55      78      21      22
   Mouths 0 to 3  49-76   41-53   29-61   0       48-78   53-55   29-69   0
   East region    46      44      32      81      49      50      36      161
   Mid channel    39      60      12      2       42      60      11      2
   =============  ======  ======  ======  ======  ======  ======  ======  ======

Each A0 channel is 79.38 um high with 189 Metal3 tracks, and each trial
channel 64.26 um with 153. The map below colours each gcell by its higher
Metal2 or Metal3 usage (white under 50%, yellow to red up to 100%, magenta
above), with the macros in grey and the regions in blue.

.. list-table::
   :widths: 50 50

   * - .. image:: ../doc/images/route_a0.png
          :width: 420
          :alt: A0 global route usage by gcell
     - .. image:: ../doc/images/route_d0_trial.png
          :width: 400
          :alt: D0 trial global route usage by gcell

Three places stand out on the trial:

- The channels carry the bank words east on Metal3, and at 153 tracks
  their Metal3 runs at 78 to 79% against A0's 65 to 72%, with horizontal
  excess at their east ends (the router's report lists 91 gcells there,
  none on A0).
- The gcell column between the age and queue macros and the die's east
  edge carries the path port and planner wires that pass the macros along
  the edge. It held 39 wires against a capacity of 24, and 35 of its gcells
  ran over by 309 tracks in all, against 34 gcells and 127 tracks on A0.
- The west strip at mid height, where the track records enter, doubled its
  vertical excess (84 against 37 tracks).

3. Derived outline
==================

The fixes that the map supports went into the first fixed outline
(``flow/config_d0.mk``):

- Channel height. The plan's 16 rows (60.48 um, 144 tracks) would take
  another 6% of the Metal3 tracks from channels that already run at 78
  to 79%. D0 keeps 17 rows (64.26 um, 153 tracks), and the saving comes
  from the width.
- Width. The largest core width on the site grid that keeps the die within
  the goal is 1,590.72 um, so the die is 1,610.88 x 1,247.40 um
  (2,009,412 um2, aspect ratio 1.291), and the east region 753.92 um.
- East corridor. The age and queue macros move 14.40 um (two gcells) west
  of the core's east edge, and their keep-outs reach the edge, so the
  corridor holds wires and no cells (``flow/d0/macros.tcl``).
- Pins. D0's own pin table (``flow/d0/pins.tcl``, written by
  ``scripts/d0_pins.py``) keeps A0's edges, layers and order. West pins
  keep their distance from mid height and east pins from the queue's top
  edge. North and south pins within 400 um of the bank column keep their
  x, and the others move with the die's east edge, so that no pin is
  scaled onto the column.
- Placement density stays uniform at 0.74. The hottest windows hold
  through wires at the channels' east ends and round the queue macro's west
  end, which fewer cells would not remove. No density screen was tried.

The first global route of that outline overflowed no track. Its excess
over the adjusted capacity was 408 edges by 524 tracks, with Metal2 at
51.3% and Metal3 at 56.9%, and setup and hold at global route were +0.453
and +0.099 ns. The outline was fixed at that run, and detailed routing
finished with no violation. Run 37 gives the rest of D0's layout.

4. Not done
===========

The trial was not taken past global route. The plan's 16-row channel and a
density screen were reasoned about from the map and not routed. The demand
count from the guides leaves out Metal1 (its estimate of capacity is five
to six times the router's, since rails and cell obstructions are not taken
off), and the router's own tightest window ranks lower in it than the
router reports (115th on the trial), so the table is read for regions and
not for single gcells.
