.. ===========================================================================
.. top_15_grid.rst  Memory edges on the global route's grid
.. ===========================================================================

================================================
Run top_15_grid: memory edges on the gcell grid
================================================

1. Change
=========

On top_14_target, the gcells that a memory covers in part held the edges
left over. The memories were placed with their west sides on the 7.2 um
gcell grid and each pin edge 0.5 um to 2 um past a gcell edge into its pin
channel, so that no gcell at a corner keeps only a sliver of capacity.

2. Result
=========

The row pitch (3.78 um) meets the gcell grid only every 151.2 um, so the
stacks moved by up to 90 um (the lower stack's inner memory from a pin edge
at 493.0 um to one at 583.7 um) into the logic in the middle. The global
route ended with 17 tracks on 17 edges (23 before the repair), the tightest
area at 108%, and +0.063 ns of setup at the global route. The change was
dropped.
