.. ===========================================================================
.. top_39_corners.rst  Stack corners and global routes by congestion
.. ===========================================================================

==========================================================
Run top_39_corners: stack corners and routes by congestion
==========================================================

1. Cause
========

top_33_draws left the top's first global route 3 to 37 tracks over the
adjusted capacity on seeds 1 to 5 of the global placer. The first routes of
those seeds were read again, edge by edge, with the route guides of seed 1.
The edges over the capacity fall into two groups.

* TopMetal1 columns over a stack's inner memory. Over a memory a gcell edge
  of TopMetal1 keeps one track after the straps and the reserve, so a
  second net in one column puts every edge along the memory's height over
  it: 17 of the 22 tracks of seed 1 were one column over ``u_cov1`` at
  x 1951.2 um, with two nets in it. The nets that cross ``u_cov1`` on
  TopMetal1 (75 on seed 1) join the logic below it to the hold delay cells,
  buffers and clock buffers in the pin channel of ``u_cov0`` above it, and
  those that cross ``u_cov2`` do the same for ``u_cov3``.
* Metal2 to Metal4 edges beside the ends of each stack's inner memory, at
  x 1526 um to 1584 um and 2369 um to 2398 um, level with the memory's pin
  edge (y 475 um to 497 um and 1217 um to 1231 um). The nets through the
  corners of seed 2 join the logic in the middle to the pin channel of the
  memory behind the inner one, to the coarse gates' enable registers at the
  south edge, and to cells that global placement packed up to the memory's
  end, among them registers of the solver lane. The branches' pins, at
  y 357 um to 607 um and 1212 um to 1462 um, face the same ends.

In both groups every edge over the adjusted capacity still had free
tracks, and the router ended its rounds there. Its last rounds did not move
nets that the slack weighting held to their shortest paths.

2. Changes
==========

Three changes were judged over the same seeds, each from the placement of
top_33_draws or from the floorplan.

* Straps: the top's TopMetal1 supply straps at a pitch of 75.6 um in place
  of 37.8 um, on seeds 1 to 3. The top's static drop was 0.06% against a
  limit of 1.5%. The drop with half the straps was not measured, since the
  overflow did not fall.
* Congestion alone: the top's global routes with no weighting by slack
  (``-critical_nets_percentage 0``), in the first route and in the
  incremental routes after the repairs, on seeds 1 to 5. The repairs on the
  global routes then mend timing on the routes as they are.
* Corner zones: beside both ends of each stack's inner memory, over its
  height and 20 um past its pin edge, a zone 80 um wide is a partial
  placement blockage of 40%, on seeds 1 to 4. Global placement filled each
  zone to at most that share (113 to 173 cells on seed 1), and
  legalization then moved those cells to the zones' edges, so that the
  zones ended free of cells.

The release flow takes the last two together, on seeds 1 to 8.

3. Result
=========

The straps raised TopMetal1's capacity after the reserve by a third (33,934
to 45,072 tracks), but the first route left 1, 34 and 38 tracks on seeds 1
to 3, still in single TopMetal1 columns over the inner memories, and they
were dropped. The table gives the tracks over the adjusted capacity at the
first route and at the end of the global route stage for the other changes.

==== ============ ============ ============ ============ ============
Seed Release flow Congestion   Corner       Both, first  Both, end
     (top_33)     alone        zones alone  route        of stage
==== ============ ============ ============ ============ ============
1    22 / 10      1 / 9        4 / 4        3            3
2    24 / 12      18 / 8       13 / 18      2            1
3    14 / 10      8 / 6        10 / 9       4            3
4    3 / 1        2 / 5        10 / 9       8            7
5    37 / 18      15 / 24      not run      2            1
6    not run      not run      not run      2            1
7    not run      not run      not run      2            1
8    not run      not run      not run      1            1
==== ============ ============ ============ ============ ============

Each pair gives the first route, then the end of the stage. Routed by
congestion alone, no TopMetal1 column over a memory was left over its
capacity on any seed, but the corners still held 15 to 24 tracks on seeds
2 and 5. The corner zones alone, with the routes weighted by slack, left 4
to 13 tracks at the first route and up to 18 at the end of the stage, most
of them still at the corners. Together they left 1 to 8 tracks at the
first route on all eight seeds. On seed 1 the three edges
left lie at the west ends of the inner memories, (1,562.4, 540.0) um and
(1,548.0, 1,346.4) to (1,548.0, 1,353.6) um, one track each.

The routes by congestion alone leave late nets longer, so the setup that
the stage estimates on the global routes before its repairs is worse: -0.45
to -1.25 ns over the eight seeds with both changes, against -0.24 to -0.52
ns on the release flow. The repairs on the global routes and the eco stage
closed it on four of the five seeds taken to the final stage, but not on
seed 4. Taken to the final stage, the flow's reports give:

==================== ========= ========= ========== ================
Layout               Setup     Hold      Cells      Router violations
==================== ========= ========= ========== ================
Release flow, seed 1 +0.053    +0.131    58,283     0
Release flow, seed 2 +0.035    +0.132    60,833     0
Release flow, seed 3 +0.068    +0.080    58,684     0
Release flow, seed 4 +0.026    +0.124    60,514     0
Both, seed 1         +0.041    +0.098    60,165     0
Both, seed 2         +0.093    +0.130    62,224     0
Both, seed 3         +0.051    +0.129    60,273     0
Both, seed 4         -0.194    +0.101    62,829     0
Both, seed 5         +0.045    +0.132    63,748     0
Congestion, seed 1   +0.078    +0.112    61,964     0
Congestion, seed 2   +0.045    +0.118    61,460     0
Congestion, seed 3   +0.097    +0.103    63,480     0
Congestion, seed 4   +0.037    +0.116    60,672     0
Zones, seed 4        +0.047    +0.100    59,096     0
==================== ========= ========= ========== ================

Setup is at the slow corner and hold at the fast one, in ns. The release
flow's seed 1 is top_32_routes. Seed 1 with both changes has 1,892 more
cells than top_32_routes (3.2%): 1,087 more repair buffers on long paths,
408 more hold delay cells, 329 more fanout buffers and 323 more cells of
rebuilt logic. Its utilization is 54.7%, against 54.2%.

On seed 4 with both changes, setup misses at the slow corner by up to
0.194 ns, 1.360 ns in total. The worst of the reported paths end at the
output queue's entries behind the ``out_ready`` port, and at registers of
the sequencer, the smoother and the covariance accumulator behind the read
data of the outer memories ``u_wgt0``, ``u_wgt1`` and ``u_cov3``, whose
wires go round the inner memories. Each change alone closed seed 4.
Putting the incremental routes after the repairs back to the weighting by
slack left seed 1 at +0.051 ns and seed 4 at -0.198 ns, with 14 tracks
left at the end of seed 4's stage, so that form was not taken.

4. Decision
===========

Both changes went into the flow together (commit 3054ba5), and seed 1 of
this run is the top of release 1.2. The overflow met the target of 9 tracks
on all eight seeds. Timing closure now depends more on the draw: one seed
in five missed setup by 0.194 ns, so a later change that draws the
placement anew may need timing work on the outer memories' read paths.
The cell count stays within the specification's size of the top, and the
power that the repairs' added cells draw is measured by the release run.
