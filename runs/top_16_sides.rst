.. ===========================================================================
.. top_16_sides.rst  Cell-free columns beside the memories' sides
.. ===========================================================================

================================================
Run top_16_sides: cell-free columns at the stacks
================================================

1. Change
=========

On top_14_target, a hard placement blockage one gcell wide (7.2 um) along
each side of every memory, over the memory and its pin channel, so that no
cell pins crowd the gcells beside the memories' corners.

2. Result
=========

The global route ended with 10 tracks on 10 edges (10 on 9 before the
repair), the tightest area at 99%, and +0.151 ns of setup at the global
route. Eight of the edges had a capacity of one track, at the edges of the
upper stack's pin channels, where routes cross the memories. The change was
dropped.
