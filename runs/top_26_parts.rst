.. ===========================================================================
.. top_26_parts.rst  Core clock tree built in parts from the port
.. ===========================================================================

===============================================
Run top_26_parts: the core tree in parts
===============================================

1. Cause and change
===================

In top_25_behind the ungated registers were still padded deep in the tree
to meet the branches' latency, and aligning the gated subtrees to their
mean arrival left a skew of 0.794 ns. This run is the second attempt toward
the idle aim of 8.0%.

``clk_core`` is now built in three kinds of part, each from the port:

- the ungated registers and memories, by the first
  ``clock_tree_synthesis`` call, with the gates and branch pins off the net,
- at the top, the four branch pins behind a buffer of their own
  (``clk_core_blocks``) beside the port,
- the subtree of each coarse gate.

All parts are balanced at the root with chains of ``sg13g2_buf_2``, behind
the gate for a gated subtree and ahead of the first cell for the registers
and the branches. The aim is the mean arrival of the latest part. The
branches count with the ``max_clock_tree_path`` of their timing view. The
branch with the same change is branch_15_parts.

2. Result
=========

The skew now passes, but the idle share moved only from 11.4% to 11.3%,
and the clock slew and the top's setup failed:

.. code-block:: text

   PASS check-idle-power: idle standard-cell power 7.797 mW is 11.3% of full load 69.027 mW at typ_1p20V_25C, limit 15%
   PASS clock-tree: clk_core insertion 3.120 ns (limit 5.1), skew 0.561 ns (limit 0.6) at the slow corner
   FAIL clock-slew: 1 pins over the 0.25 ns limit at slow func, worst 0.304 ns at clkbuf_14_3_0__00887_/A; 1 pins over the 0.25 ns limit at slow shift, worst 0.304 ns at clkbuf_14_3_0__00887_/A

Most of the idle tree is the tree of the ungated registers itself, 455 sinks
spread over the strip (258 of the sequencer, 135 of the register port and 6
memories). Inside it the single-fanout chain cells still draw 1.01 mW, since
the tree builder balances the near registers against the far ones.

The table compares this run with top_25_behind and release_1_0. Power is at
the typical corner, in idle unless noted.

==================================== ============ ============= =============
Figure                               release_1_0  top_25_behind top_26_parts
==================================== ============ ============= =============
Idle power                           7.989 mW     7.865 mW      7.797 mW
Full load power                      65.866 mW    69.094 mW     69.027 mW
Idle share                           12.1%        11.4%         11.3%
``clk_core`` tree, top               2.817 mW     2.840 mW      2.122 mW
``clk_core_blocks`` tree, top        \-           \-            0.495 mW
``clk_core`` trees, four branches    1.834 mW     1.637 mW      1.635 mW
Single-fanout chain cells, ungated   \-           1.04 mW       1.01 mW
Gated clocks at full load, top       9.714 mW     11.264 mW     11.092 mW
Gated clocks at full load, branches  5.171 mW     6.976 mW      6.964 mW
``clk_core`` skew                    0.362 ns     0.794 ns      0.561 ns
``clk_core`` insertion               3.136 ns     \-            3.120 ns
Worst clock slew                     0.238 ns     \-            0.304 ns
Setup, top, slow                     +0.143 ns    +0.040 ns     -0.023 ns
Hold, top, fast                      +0.136 ns    +0.090 ns     +0.109 ns
Overflow, top (tracks on edges)      9 on 9       3 on 3        4 on 4
==================================== ============ ============= =============

Each branch's ungated tree draws 0.41 mW in idle. The setup and hold of
release 1.0 are those of top_23_eco in the run table. The branch's final
setup slack is +0.335 ns and its hold slack +0.083 ns.

3. What failed or went unchecked
================================

The clock slew check failed, with 0.304 ns against the limit of 0.25 ns at
the slow corner. The top missed setup at the slow corner by 0.023 ns, with
a TNS of -0.032 ns. Full load stayed 4.8% over release 1.0. The other
checks of the die and sign-off were not run on this layout.

4. Decision
===========

The leaves aim at half the clock-path limit (``-max_slew 0.125``) instead of
a third (0.0836 ns), to make the leaf buffers of the ungated tree smaller.
In release 1.0 the worst clock slew, 0.238 ns, stood at a trunk buffer's
input and not at a leaf, and the leaf buffers were ``sg13g2_buf_8`` and
``sg13g2_buf_16`` cells driving 2 to 8 sinks. That is run top_27_leaves.
