.. ===========================================================================
.. top_13_padding.rst  Placement padding on the solver lane
.. ===========================================================================

==============================================
Run top_13_padding: the solver lane padded
==============================================

1. Change
=========

The density map of top_11_mouths put the solver lane's multiplier arrays
in the logic column west of the lower memory stack, at 50% to 70% of each
40 um bin, and along the upper stack's west end. On top_12_flares, every
cell of the lane got one free site on each side
(``set_placement_padding``) in global and detailed placement.

2. Result
=========

Only the lane's registers keep the lane's name after synthesis, so the
padding reached 2,408 cells and none of the multipliers' gates. The global
route ended with 13 tracks on 13 edges (23 before the repair), the
tightest area at 104%, with a new spot at the strip's west edge, (1,267.2,
604.8) um. The padding was dropped, since the lane's gates cannot be found
by name in the flat netlist.
