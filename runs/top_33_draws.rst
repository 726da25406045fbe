.. ===========================================================================
.. top_33_draws.rst  Top global-route overflow over placement draws
.. ===========================================================================

==============================================
Run top_33_draws: overflow over placement draws
==============================================

1. Cause
========

The global route of top_32_routes, the top of release 1.1, left 22 tracks
over the adjusted capacity, against 9 in release 1.0. Between top_28_middle
and top_32_routes the figure moved from 5 to 25 tracks in runs that changed
only a few clock cells. Before any change aimed at it could be judged, the
spread of the figure on an unchanged flow had to be known.

The flow of top_32_routes therefore ran again from global placement to the
global route stage with the global placer's seeds 2 to 5, at 4 threads,
with the branch of branch_19_routes. Seed 5 was added after top_35_entry.
The flow itself uses seed 1, which gave top_32_routes.

2. Result
=========

The overflow of the first global route ranged from 3 to 37 tracks over the
five seeds. The stage's last route, after the repairs on the global routes,
left 1 to 18. Every edge over the adjusted capacity still had free tracks.
The table gives, for each seed, the tracks over the adjusted capacity and
the gcell edges that hold them at the first route and at the end of the
stage, the tracks by layer of the first route, the router's tightest
window with its fill, and the setup slack that the stage reports on the
global routes.

==== =========== ============ =========================================== ===================== =========
Seed First route End of stage Tracks by layer, first route                Tightest area (um)    Setup
==== =========== ============ =========================================== ===================== =========
1    22 on 22    10 on 10     Metal2 1, Metal4 2, TopMetal1 19            (2404.8, 360.0), 98%  -0.240 ns
2    24 on 22    12 on 12     Metal2 18, Metal3 2, Metal4 3, Metal5 1     (1497.6, 1224.0), 99% -0.517 ns
3    14 on 12    10 on 10     Metal2 7, Metal3 1, Metal4 4, TopMetal1 2   (2390.4, 475.2), 100% -0.267 ns
4    3 on 3      1 on 1       Metal2 2, Metal4 1                          (2404.8, 374.4), 104% -0.440 ns
5    37 on 34    18 on 18     Metal2 22, Metal3 1, Metal4 4, TopMetal1 10 (1483.2, 489.6), 99%  -0.296 ns
==== =========== ============ =========================================== ===================== =========

Release 1.0 (top_23_eco) left 9 tracks on 9 edges at both routes. Most
edges lie at the upper corners of the lower memory stack (x 1450 um to
1600 um and 2350 um to 2450 um, y 360 um to 500 um), where the wires of the
stack's pin channels turn into the logic beside it. The congestion report
of seed 2 gives such an edge as follows.

.. code-block:: text

   violation type: Vertical congestion
           comment: capacity:18 usage:19 congestion:1
           bbox = (1533.6000, 482.4000) - (1540.8000, 489.6000) on Layer -

On seed 1, 19 of the 22 tracks were TopMetal1 edges over the memories,
where TopMetal1 is the only upright layer open to the top's wires. A
separate global route of the same database, with the slow corner alone,
put 17 such edges in one column over ``u_cov1`` (x 1936.8 um, y 1231 um to
1354 um), each with a capacity of one track and two nets. A gcell edge holds
two or three TopMetal1 tracks, and the top's 10% reserve takes a whole track
from most of them, so TopMetal1 keeps 33,934 of its 51,595 tracks, 34% less.
Detailed routing needs that room (top_38_reserve).

3. Decision
===========

On one flow the figure spans more than the whole range that the earlier
runs showed, and release 1.0's 9 tracks lies inside it. A change aimed at
the overflow is therefore judged on seeds 1 to 3 together, or more. The
TopMetal1 columns over the memories are tried first (top_34_straps), then
the trunks that leave the coarse gates under the lower stack
(top_35_entry), then the ends of the memories' pin channels
(top_36_funnels), then TopMetal1 without its reserve (top_38_reserve).
