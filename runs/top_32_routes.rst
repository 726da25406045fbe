.. ===========================================================================
.. top_32_routes.rst  Trunk drivers sized again on the global routes
.. ===========================================================================

====================================================
Run top_32_routes: trunk drivers sized on the routes
====================================================

1. Change
=========

The drivers of clock tree inputs over 0.18 ns at the slow corner are sized
up a second time inside the global route stage, on the global routes'
parasitics, before the incremental route ends. The branch with the same
change is branch_19_routes, where two inverters of the ungated registers'
part were sized up (0.182 ns and 0.186 ns on the routes), so both levels
changed. In the top, one driver of the branches' part went from
``sg13g2_inv_8`` to ``sg13g2_inv_16``. These are the layouts of release 1.1,
and its clean-checkout run release_1_1 rebuilt them byte for byte.

2. Result
=========

Every check of the clock tree passed, with 76 ps under the slew limit.

.. code-block:: text

   PASS clock-slew: 13184 clock-network inputs within the 0.25 ns limit in 6 corners and modes, worst 0.174 ns at clkbuf_11_6__f__00882_/A (slow func)
   PASS clock-tree: clk_core insertion 2.776 ns (limit 5.1), skew 0.366 ns (limit 0.6) at the slow corner
   PASS flat-timing: no negative slack in 4 corners and modes, worst setup 0.053 ns (slow func), worst hold 0.090 ns (fast func)
   PASS check-idle-power: idle standard-cell power 7.580 mW is 11.5% of full load 66.025 mW at typ_1p20V_25C, limit 15%
   PASS gated-share: 93.3% of 10035 core flops behind a clock gate, at least 90%

The table compares the run with top_31_guard, with top_28_middle, the last
run whose idle power was measured, and with release 1.0.

============================== ============ ============= ============= =============
Figure                         release 1.0  top_28_middle top_31_guard  top_32_routes
============================== ============ ============= ============= =============
Worst clock slew, slow corner  0.238 ns     0.209 ns      0.315 ns      0.174 ns
Skew, slow corner              0.362 ns     0.470 ns      0.358 ns      0.366 ns
Insertion, slow corner         3.136 ns     3.036 ns      2.926 ns      2.776 ns
Flat setup, slow               +0.143 ns    +0.004 ns     +0.034 ns     +0.053 ns
Flat hold, fast                +0.081 ns    +0.089 ns     +0.091 ns     +0.090 ns
Idle standard-cell power       7.989 mW     7.184 mW      not run       7.580 mW
Full-load standard-cell power  65.866 mW    65.988 mW     not run       66.025 mW
Idle share                     12.1%        10.9%         not run       11.5%
Global route overflow          9 tracks     5 tracks      23 tracks     22 tracks
============================== ============ ============= ============= =============

Idle power rose by 0.40 mW from top_28_middle, all of it in the top's tree
ahead of the gates (2.987 mW with its chains, against 2.581 mW and about
0.11 mW of chains then): the gates' shared buffer and the sized-up drivers
run in the idle state too.

3. What stays open
==================

The top's global route ends with 22 tracks over the adjusted capacity on
gcell edges where the clock trunks and the logic's buses cross the lower
memory stack and at its east end, against 9 in release 1.0, so the
release's target of no more than 9 is missed. Detailed routing ends with no
violation. The overflow moved from 5 to 25 tracks between runs that changed
only a few clock cells (top_28_middle to top_32_routes), as it did in
top_11_mouths to top_20_columns, and no change aimed at it was tried in this
work. Sign-off ran in release_1_1.
