.. ===========================================================================
.. top_14_target.rst  Routability aim of 80% at the top
.. ===========================================================================

==============================================
Run top_14_target: routability aim of 80%
==============================================

1. Change
=========

top_11_mouths with the top's global placement aiming at 80% of the route
capacity (``-routability_target_rc_metric 0.8``), so that cells swell more
where the routes crowd, as at the stacks' corners. The pin channel flares
and the lane padding were left out.

2. Result
=========

This run gave the least overflow of the series:

.. code-block:: text

   [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (2404.8, 475.2) (2433.6, 504.0) um: 98% of what detailed routing can fill
   [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.

The first route had 3 tracks over, and the repair on the global routes (289
buffers, 268 hold buffers) brought it to 5 tracks on 5 edges: at the lower
stack's east corner, (2,354.4, 482.4) to (2,368.8, 496.8) um, where the gcells
that the memory covers in part keep 12 to 14 tracks, at the upper stack's
west corner, and in a pin channel. Routed to the end, the top had +0.103 ns
of setup at the slow corner and +0.067 ns of hold at the fast one by the
flow's extraction, with no router violation. The routability aim of 0.8 was
kept.
