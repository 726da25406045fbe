.. ===========================================================================
.. top_31_guard.rst  Trunk drivers at 0.18 ns, on placement estimates only
.. ===========================================================================

=========================================================
Run top_31_guard: trunk drivers at 0.18 ns after the tree
=========================================================

1. Change and result
====================

The drivers of clock tree inputs over 0.18 ns after placement are sized up.
The branch keeps the layout of branch_17_middle, byte for byte, and the
top's five drivers were sized up, the solver's trunk inverter among them.
Skew and flat timing passed, but the clock slew failed on another trunk.

.. code-block:: text

   PASS flat-timing: no negative slack in 4 corners and modes, worst setup 0.034 ns (slow func), worst hold 0.091 ns (fast func)
   PASS clock-tree: clk_core insertion 2.926 ns (limit 5.1), skew 0.358 ns (limit 0.6) at the slow corner
   FAIL clock-slew: 2 pins over the 0.25 ns limit at slow func, worst 0.315 ns at clkbuf_13_2_0__00887_/A; 2 pins over the 0.25 ns limit at slow shift, worst 0.315 ns at clkbuf_13_2_0__00887_/A

The input that failed, in the subtree of the residual and estimate input
registers, read 0.177 ns after placement and 0.315 ns routed, so the
placement estimate is no guide on a wire that the router leads round the
memory stack. The global route left 23 tracks over the adjusted capacity.

============================== ================= =================
Figure                         top_30_trunks     top_31_guard
============================== ================= =================
Worst clock slew, slow corner  0.178 ns          0.315 ns
Skew, slow corner              0.414 ns          0.358 ns
Flat setup, slow               +0.032 ns         +0.034 ns
Global route overflow          25 tracks         23 tracks
============================== ================= =================

2. Decision
===========

The same sizing runs a second time on the global routes, where the wire's
path is known, inside the incremental route of the global route stage
(top_32_routes). Idle power and sign-off were not run.
