.. ===========================================================================
.. check_04_straps.rst  Top supply straps held to the outline's edges
.. ===========================================================================

===============================================
Run check_04_straps: supply straps at the edges
===============================================

1. Check
========

The top's supply pins are its TopMetal2 straps, on the kit's top layer, so
the chip can join them only where they meet the west and east edges of the
outline. Releases 1.0 and 1.1 stopped them 7.68 um inside, and release
1.1.1 runs them out to both edges (release_1_1_1). The floorplan check of
the top now requires every TopMetal2 box of the VDD and VSS pins, joined by
strap height, to span the die from edge to edge.

2. Result
=========

The check was added after release 1.1.1 and run on the placed top of the
run release_1_1_1, on a faulty copy of it, and on the placed top of
release_1_1. ``make test-floorplan-check-top`` writes the faulty copy, with
every supply pin cut back 7.68 um from both edges, and requires the check
to fail on it. The table gives the three verdicts.

========================= ======= =============================================================
Placed top                Verdict Line of the check
========================= ======= =============================================================
release_1_1_1             pass    44 supply straps of fde_top reach the west and east edges
release_1_1_1, straps cut fail    the same line, with VDD at 1669.58 from 7.68 to 3936.96 first
release_1_1               fail    the same line, with VDD at 1669.58 from 7.68 to 3936.96 first
========================= ======= =============================================================

The faulty input needs the placed top, which CI does not build, so it runs
outside CI on a build of ``make signoff``, as the faulty inputs of the
checks of the routed die do.
