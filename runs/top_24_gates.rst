.. ===========================================================================
.. top_24_gates.rst  Coarse clock gates beside the core clock pin
.. ===========================================================================

================================================
Run top_24_gates: coarse gates at the clock pin
================================================

1. Cause and change
===================

In release 1.0 the global placer put the coarse clock gates of the top 1.45
to 2.24 ns down the trunk of ``clk_core``. The trunk ahead of them runs in
the idle state as well, and in release_1_0 the top's ``clk_core`` tree drew
2.817 mW and the four branches' trees 1.834 mW of the 7.989 mW idle power.

The floorplan now finds each coarse gate, a clock gate that the ``clk_core``
port drives directly, and places it with its enable register beside the
``clk_core`` pin. The scan swap keeps a placed flop where it stands. The tree
is still built by one ``clock_tree_synthesis`` call. The branch with the same
change is branch_13_gates. Both runs stop after the clock tree stage, so
their figures are estimates from placement.

2. Result
=========

The tree builder balanced each gate's subtree with delay ahead of the gate.
The top's gates stand within 30 um of the port, yet their clock arrived 1.29
to 2.09 ns after it, because the root tree ran from the port up the strip to
the centroid of its sinks in the middle and back down to the gates. At the
top 347 cells stand ahead of the gates, up to 31 levels deep. The branch's
gates received the clock 0.38 to 0.76 ns after its port.

The table compares the estimated idle power of the tree ahead of the gates
with release 1.0's tree estimated the same way, at the typical corner with
full clock activity, summed over the tree's cells.

========================= ============= =============
Tree ahead of the gates   release_1_0   This change
========================= ============= =============
Top, top_24_gates         2.81 mW       2.70 mW
Branch, branch_13_gates   0.47 mW       0.54 mW
========================= ============= =============

Moving the gates to the pin thus saved little at the top and cost power at
the branch.

3. What went unchecked
======================

Neither level was routed. Timing, the idle-power check and the other checks
of the die were not run, and the estimate above counts full clock activity
rather than the idle window of the power check.

4. Decision
===========

The gates are taken off the port's net while the tree is built, each gate
gets a subtree of its own, and the balance is made with delay behind the
gates. That is run top_25_behind.
