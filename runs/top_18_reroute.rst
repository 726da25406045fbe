.. ===========================================================================
.. top_18_reroute.rst  Whole global route after the repair
.. ===========================================================================

===============================================
Run top_18_reroute: a whole route after repair
===============================================

1. Change
=========

The overflow left by top_14_target and top_17_target grew during the
incremental route of the repair's buffers. On top_14_target, the global
route stage routed the whole design once more after the repair, instead of
ending with the incremental route.

2. Result
=========

The whole route ended with 19 tracks on 19 edges, against 5 from the
incremental route of the same placement. The incremental route reroutes the
crowded nets together with their neighbours and does better, so the stage
was left as it was.
