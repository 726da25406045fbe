.. ===========================================================================
.. top_34_straps.rst  TopMetal1 room over the memories
.. ===========================================================================

=============================================
Run top_34_straps: TopMetal1 over the memories
=============================================

1. Change
=========

Over a memory, TopMetal1 is the only upright layer that the top's wires can
use, and most of the overflow of top_32_routes lay there (top_33_draws).
Two changes aimed at that layer were tried, one after the other.

First, the memories' own grid got TopMetal1 straps at every other pair of
the core grid's places (75.6 um pitch), which cuts the core grid's straps
over each memory. A memory draws well under 1 mW, so half the straps carry
it easily. A TopMetal1 to TopMetal2 connection was added to that grid.

Second, on top of the straps, the top's TopMetal1 reserve went from 10% to
0%, since a reserve on two or three tracks can only round down to a whole
track. TopMetal1 holds no cell pins in the top, so detailed routing needs
no room kept on it.

2. Result
=========

With the straps alone, on seed 1, TopMetal1's capacity rose by 10% (33,934
to 37,195 tracks), but the first route left 25 tracks, 22 of them on
TopMetal1, and the stage ended with 19. The crowded column over ``u_cov1``
(x 1936.8 um) lies between two new straps 56.7 um apart, so its
capacity had been set by the reserve and not by the straps.

With the reserve at 0% as well, the router found on every seed that the
tracks could not carry the wires, and fell back to routing the upper layers
off their tracks at the least pitch that their rules allow. Metal4's
capacity rose from 508,601 to 588,315 tracks in that mode, and the overflow
moved to Metal3. The table compares seeds 1 to 3 with top_33_draws.

======================= =========== =========== =========== ============ ============ ============
Figure                  Seed 1      Seed 2      Seed 3      Seed 1, new  Seed 2, new  Seed 3, new
======================= =========== =========== =========== ============ ============ ============
First route, tracks     22          24          14          49           21           19
End of stage, tracks    10          12          10          14           3            3
Metal3, first route     0           2           1           29           14           10
TopMetal1, first route  19          0           2           0            0            0
Setup at global route   -0.240 ns   -0.517 ns   -0.267 ns   -0.348 ns    -0.498 ns    -0.610 ns
======================= =========== =========== =========== ============ ============ ============

A third form, the reserve at 0% over the memories only and 10% elsewhere,
was routed in a separate session on the database of top_32_routes. It fell
back in the same way and left 22 tracks.

3. Decision
===========

Both changes were dropped. The straps do not reach the binding columns, and
a reserve of 0% puts the router into its fallback, which leaves wires off
the upper layers' tracks for detailed routing to mend and made the first
route worse on every seed. Neither detailed routing nor sign-off was run on
these layouts.
