.. ===========================================================================
.. top_12_flares.rst  Pin channels reaching past the memories' sides
.. ===========================================================================

============================================
Run top_12_flares: wider memory pin channels
============================================

1. Change
=========

On top_11_mouths, each memory's pin channel (a soft blockage 40 um deep
along its pin edge) was extended 30 um past both of the memory's sides, so
that the wires that leave a channel at its ends could turn into the logic
beside the stack.

2. Result
=========

The overflow did not move from the stacks' corners. The global route ended
with 10 tracks on 10 edges, the tightest area at 101%, and +0.323 ns of
setup at the global route. The west ends of the inner pin channels still
held all the overflowed edges: (1,497.6, 482.4) to (1,562.4, 482.4) um and
(1,584.0, 1,360.8) to (1,627.2, 1,389.6) um. The cells there were the
repair's buffers, hold delay cells and the tie cells of the memories' test
inputs, which the soft blockage does not keep out. The change was dropped.
