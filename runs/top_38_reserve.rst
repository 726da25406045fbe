.. ===========================================================================
.. top_38_reserve.rst  No TopMetal1 reserve, wires held to the tracks
.. ===========================================================================

===================================================
Run top_38_reserve: TopMetal1 without its reserve
===================================================

1. Change
=========

In top_34_straps a TopMetal1 reserve of 0% sent the router into its last
resort for an overfull die, wires between the tracks of the upper layers,
and the overflow rose. This run kept the reserve at 0% and barred that
last resort, so that the global router kept every wire on its tracks. The
other layers kept their reserves, and the top's supply straps reached the
outline as in release 1.1.1.

2. Result
=========

The global route met the target on all five seeds. The first route left 1
to 6 tracks, all on Metal2 and Metal4, and none on TopMetal1. Seed 1 went on
to detailed routing, which ended with 275 violations after the filler
cells, against none in top_37_outline: 226 on TopMetal1, 43 on Metal5 and 6
on the vias between them, 192 of them metal spacing and 77 shorts. The
layout used 124,524 um of TopMetal1, against 114,061 um in top_37_outline.
The table compares the first route with top_33_draws.

======================= ======== ======== ======== ======== ========
Figure                  Seed 1   Seed 2   Seed 3   Seed 4   Seed 5
======================= ======== ======== ======== ======== ========
Tracks, release flow    22       24       14       3        37
Tracks, no reserve      1        6        4        2        4
End of stage, no res.   1        2        0        0        1
Setup at global route   -0.448   -0.556   -0.432   -0.261   -0.275
======================= ======== ======== ======== ======== ========

Setup is in ns, from the stage's estimates on the global routes.

3. Decision
===========

The change was dropped. TopMetal1's wires and vias need more room than its
track pitch gives them, and the reserve, rounded to a whole track on most
gcell edges, is what leaves the detailed router that room. The TopMetal1
edges over the adjusted capacity in top_32_routes therefore use the room
that the reserve keeps, and detailed routing cleared them. The top's
overflow stays open at 22 tracks.
