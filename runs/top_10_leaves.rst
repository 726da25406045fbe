.. ===========================================================================
.. top_10_leaves.rst  Leaf aim at a third of the clock-path limit
.. ===========================================================================

==============================================
Run top_10_leaves: leaves at a third of the limit
==============================================

1. Change
=========

Both levels build their trees with ``-max_slew 0.0836``, a third of the
SDC's clock-path limit, since the tree builder's estimate leaves out the
trunk's long wires and sign-off's maximum RC. The core tree of the top has
1,386 buffers. The branch was routed again with the same aim.

2. Result
=========

The global route of the top ended with 19 tracks over the adjusted capacity
on 19 gcell edges, all with free tracks:

.. code-block:: text

   [INFO GRT-9010] 19 gcell edges exceed the adjusted capacity by 19 tracks; all have free tracks.

Twelve of the 17 edges that the congestion report lists lie at the mouth
of the east channel, (2,707.2, 820.8) to (2,721.6, 864.0) um, where the spectrum and pilot buses fan out
from the channel into the strip and the output queue stood against the
strip's edge. The others lie at the corners of the memory stacks, at the
west ends of their pin channels. The next run keeps the cells away from
both channel mouths.
