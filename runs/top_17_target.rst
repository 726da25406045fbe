.. ===========================================================================
.. top_17_target.rst  Routability aim of 70% at the top
.. ===========================================================================

==============================================
Run top_17_target: routability aim of 70%
==============================================

1. Change
=========

top_14_target with the routability aim at 70% of the route capacity.

2. Result
=========

The first route had 6 tracks over and the tightest area at 94%, but the
repair on the global routes left 10 tracks on 10 edges, eight of them with a
capacity of one track in the pin channel below the upper stack's inner
memory, where the repair had put its hold delay cells and buffers. Setup at
the global route was +0.317 ns. The aim stayed at 80%.
