.. ===========================================================================
.. top_30_trunks.rst  Trunk drivers sized up after the tree at 0.15 ns
.. ===========================================================================

========================================================
Run top_30_trunks: trunk drivers sized up after the tree
========================================================

1. Change
=========

After the balance, every clock tree cell whose input reads over 0.15 ns on
placement estimates at the slow corner gets its driver sized up by one step,
for up to three passes. The balancing chains keep their size. The branch
with the same change is branch_18_trunks, where three inverters of the
ungated registers' part were sized up (0.157 ns to 0.172 ns), so both levels
changed. In the top one inverter was sized up.

2. Result
=========

The clock slew and skew passed, but the top's global route ended with
25 tracks over the adjusted capacity on 23 gcell edges, against 9 in release
1.0 and 8 in top_29_fanout. The edges lie where the clock trunks and the
logic's buses cross the lower memory stack and at its east end.

.. code-block:: text

   PASS flat-timing: no negative slack in 4 corners and modes, worst setup 0.032 ns (slow func), worst hold 0.088 ns (fast func)
   PASS clock-tree: clk_core insertion 2.940 ns (limit 5.1), skew 0.414 ns (limit 0.6) at the slow corner
   PASS clock-slew: 13201 clock-network inputs within the 0.25 ns limit in 6 corners and modes, worst 0.178 ns at clkbuf_22_1_0_clk_radio/A (slow func)

The table compares the top with top_29_fanout.

============================== ================= =================
Figure                         top_29_fanout     top_30_trunks
============================== ================= =================
Worst clock slew, slow corner  0.257 ns          0.178 ns
Skew, slow corner              0.354 ns          0.414 ns
Flat setup, slow               +0.091 ns         +0.032 ns
Global route overflow          8 tracks          25 tracks
============================== ================= =================

3. Decision
===========

The threshold changed the branch for inputs that were far from the limit,
which moved every placement of the top. The next run, top_31_guard, raises
the threshold to 0.18 ns, which is the limit less 25 ps over the 15% that
the solver's trunk input gained from placement to routing, so that the
branch stays as in branch_17_middle. Idle power and sign-off were not run.
