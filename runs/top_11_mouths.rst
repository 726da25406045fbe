.. ===========================================================================
.. top_11_mouths.rst  Funnels at the channel mouths, routability aim 90%
.. ===========================================================================

=================================================
Run top_11_mouths: funnels at both channel mouths
=================================================

1. Cause and change
===================

Each channel's buses fan out where the channel meets the strip, and the
branches' pins along the strip's edges turn there too. With cells up to the
strip's edge, the gcells at the east mouth had no room for the turns. Two
changes were made together:

* Each mouth keeps a soft blockage 40 um deep into the strip and 20 um
  wider than the channel on each side, and the output queue's region stands
  behind the east funnel, 40 um from the strip's edge instead of 10 um.
* The top's global placement swells cells until the routes fill 90% of the
  capacity (``-routability_target_rc_metric 0.9``), not 100%, since the
  timing and hold repair and the port buffers add wires after placement.

2. Result
=========

Both mouths were clear. The remaining overflow lay at the corners of the
memory stacks.

=============== ================== ============== ===================
Run             Overflow           Tightest area  Setup at grt (ns)
=============== ================== ============== ===================
top_10_leaves   19 on 19 edges     105%           not kept
top_11_mouths   9 on 9 edges       106%           +0.117
=============== ================== ============== ===================

The edges left: (1,512.0, 482.4) and (1,540.8, 489.6) um, west of the
lower stack's inner memory at its pin edge; (1,584.0, 1,368.0) to
(1,627.2, 1,389.6) um, at the west end of the pin channel below the upper
stack's inner memory; two edges of capacity 1 at the pin channel's edge;
and (2,397.6, 482.4) and (2,440.8, 482.4) um, east of the lower stack.
