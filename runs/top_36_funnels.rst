.. ===========================================================================
.. top_36_funnels.rst  Pin channels kept free past the memories' ends
.. ===========================================================================

==================================================
Run top_36_funnels: free rows at the channel ends
==================================================

1. Change
=========

Most Metal2 to Metal4 edges over the adjusted capacity in top_33_draws lie
where a memory's pin channel opens beside the stack, and the channel's
wires turn into the logic there. The soft blockage that keeps each pin
channel free during global placement covered the memory's width alone, so
cells stood right at the channel's ends. As at the mouths of the channels
between the branches (top_14_target), each pin channel's blockage now runs
40 um past both ends of its memory. The top's supply straps reached the
outline in these runs as well, which changes nothing of the placement.

2. Result
=========

The overflow fell on seeds 1 and 2 and rose on seed 4, where 20 of its 24
tracks were TopMetal1 edges over the upper stack. A fifth seed of the
unchanged flow, added to top_33_draws, left 37 tracks. On seed 1 the layout
went on to the final stage with setup at +0.028 ns, hold at +0.104 ns and
no router violation. The table compares the first route of each seed.

======================= ======== ======== ======== ======== ========
Figure                  Seed 1   Seed 2   Seed 3   Seed 4   Seed 5
======================= ======== ======== ======== ======== ========
Tracks, release flow    22       24       14       3        37
Tracks, funnels         4        14       15       24       not run
Metal2 to Metal4, flow  3        23       12       3        27
Metal2 to Metal4, new   4        11       13       4        not run
TopMetal1, flow         19       0        2        0        10
TopMetal1, new          0        3        2        20       not run
======================= ======== ======== ======== ======== ========

3. Decision
===========

The funnels lowered the Metal2 to Metal4 part on one seed of four and left
it on the others, and the TopMetal1 edges over the memories come and go
with the draw. Seed 1, which the flow uses, would pass the target of 9
tracks with the funnels, but seed 4 would miss it by more than the release
flow does, so the change was not taken into the release. The overflow
stays open at 22 tracks (top_32_routes).
