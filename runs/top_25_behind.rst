.. ===========================================================================
.. top_25_behind.rst  Gated subtrees balanced behind their gates
.. ===========================================================================

==============================================
Run top_25_behind: balance behind the gates
==============================================

1. Cause and change
===================

Release 1.1 aims at an idle power of 8.0% of full load, against 12.1% in
release 1.0. This run is the first of three attempts toward that aim. In
top_24_gates the tree builder balanced each coarse gate's subtree with
delay ahead of the gate, where it runs in the idle state.

The gates are now disconnected from ``clk_core`` during the first
``clock_tree_synthesis`` call, which then serves the ungated registers, the
memories and the branch pins. The gates are then joined to the port's net
again, and a second call builds the subtree of each gated net
(``-clk_nets``). Chains of ``sg13g2_buf_2`` behind each gate balance its
subtree to the mean arrival of the ungated registers. The branch with the
same change is branch_14_behind.

2. Result
=========

Idle power fell only to 11.4% of full load, and full load rose by 4.9% over
release 1.0. The core clock's skew failed its check:

.. code-block:: text

   PASS check-idle-power: idle standard-cell power 7.865 mW is 11.4% of full load 69.094 mW at typ_1p20V_25C, limit 15%
   FAIL clock-tree: clk_core skew 0.794 ns over 0.6, from u_branch0/u_bin_mem.u_macro/A_CLK to u_pilq.in_data_q[22]$_DFFE_PP0P_/CLK

The ungated tree hardly changed. The tree builder still padded the ungated
registers deep in the tree to meet the branches' latency, with 1.04 mW of
single-fanout chain cells. Each gate now has a trunk of its own from the
root, so the gated clocks draw more at full load. The gated subtrees were
aligned to the mean arrival of the ungated registers, which left the ranges
of the parts apart, and that is the skew.

The table compares this run with release_1_0, since top_24_gates was not
routed. Power is at the typical corner, in idle unless noted.

==================================== ============= ===============
Figure                               release_1_0   top_25_behind
==================================== ============= ===============
Idle power                           7.989 mW      7.865 mW
Full load power                      65.866 mW     69.094 mW
Idle share                           12.1%         11.4%
``clk_core`` tree, top               2.817 mW      2.840 mW
``clk_core`` trees, four branches    1.834 mW      1.637 mW
Gated clocks at full load, top       9.714 mW      11.264 mW
Gated clocks at full load, branches  5.171 mW      6.976 mW
``clk_core`` skew, slow corner       0.362 ns      0.794 ns
Overflow, top (tracks on edges)      9 on 9        3 on 3
==================================== ============= ===============

The flow's final setup slack is +0.329 ns at the branch and +0.040 ns at
the top, both at the slow corner, and the hold slack at the fast corner is
+0.115 ns and +0.090 ns.

3. What failed or went unchecked
================================

The clock tree check failed with a skew of 0.794 ns against the limit of
0.6 ns. Full load power rose by 4.9%. Apart from the idle-power and clock
tree checks, the checks of the die and sign-off were not run on this
layout.

4. Decision
===========

``clk_core`` is built in parts from the port, one for the ungated
registers, one for the branch pins and one for each gate's subtree, and
every part is balanced at the root.
That is run top_26_parts.
