.. ===========================================================================
.. top_27_leaves.rst  Leaf aim at half the clock-path limit
.. ===========================================================================

===============================================
Run top_27_leaves: leaves at half the limit
===============================================

1. Cause and change
===================

In top_26_parts the tree of the ungated registers drew most of the idle
power of the core tree. Its leaves aimed at a third of the clock-path limit
(0.0836 ns), a margin taken for the trunk's long wires. In release 1.0,
however, the worst clock slew (0.238 ns) stood at a trunk buffer's input and
not at a leaf, and the leaf buffers were ``sg13g2_buf_8`` and
``sg13g2_buf_16`` cells driving 2 to 8 sinks.

The leaves now aim at half the limit (``-max_slew 0.125``). The parts and
their balance at the root are those of top_26_parts. The branch with the
same change is branch_16_leaves. This run is the third attempt toward the
idle aim of 8.0%.

2. Result
=========

The idle share fell to 10.6%, with full load 0.8% over release 1.0, and
every check that was run passed. The skew passed by 11 ps only:

.. code-block:: text

   PASS check-idle-power: idle standard-cell power 7.066 mW is 10.6% of full load 66.370 mW at typ_1p20V_25C, limit 15%
   PASS clock-tree: clk_core insertion 3.295 ns (limit 5.1), skew 0.589 ns (limit 0.6) at the slow corner
   PASS clock-slew: 13353 clock-network inputs within the 0.25 ns limit in 6 corners and modes, worst 0.211 ns at clkbuf_7_0_0__00883_/A (slow func)
   PASS gated-share: 93.3% of 10035 core flops behind a clock gate, at least 90%

The smaller leaves cut the branches' ungated trees from 0.41 to 0.29 mW each
in idle, and their gated clocks at full load fell back to release 1.0's
level. The latest clock pin is ``u_wgt1.u_macro/A_CLK`` at 3.295 ns and the
earliest ``u_branch2/u_fft.u_work.u_macro/B_CLK`` at 2.706 ns. The parts were
aligned by their mean arrival, but the part of the ungated registers spread
from 2.85 to 3.23 ns, because the tree builder padded the sequencer and
register port registers that stand near the root. The late end of that part
set the skew.

The table compares this run with top_26_parts and release_1_0. Power is at
the typical corner, in idle unless noted.

==================================== ============ ============= =============
Figure                               release_1_0  top_26_parts  top_27_leaves
==================================== ============ ============= =============
Idle power                           7.989 mW     7.797 mW      7.066 mW
Full load power                      65.866 mW    69.027 mW     66.370 mW
Idle share                           12.1%        11.3%         10.6%
``clk_core`` tree, top               2.817 mW     2.122 mW      2.004 mW
``clk_core_blocks`` tree, top        \-           0.495 mW      0.444 mW
``clk_core`` trees, four branches    1.834 mW     1.635 mW      1.141 mW
Gated clocks at full load, top       9.714 mW     11.092 mW     11.030 mW
Gated clocks at full load, branches  5.171 mW     6.964 mW      5.140 mW
``clk_core`` skew                    0.362 ns     0.561 ns      0.589 ns
``clk_core`` insertion               3.136 ns     3.120 ns      3.295 ns
Worst clock slew                     0.238 ns     0.304 ns      0.211 ns
Setup, top, slow                     +0.143 ns    -0.023 ns     +0.065 ns
Hold, top, fast                      +0.136 ns    +0.109 ns     +0.115 ns
Setup, branch, slow                  +0.475 ns    +0.335 ns     +0.403 ns
Hold, branch, fast                   +0.081 ns    +0.083 ns     +0.108 ns
Overflow, top (tracks on edges)      9 on 9       4 on 4        4 on 4
==================================== ============ ============= =============

The timing of release 1.0 is that of branch_12_corners and top_23_eco in the
run table.

3. What failed or went unchecked
================================

No check that was run failed, but the skew lies only 11 ps under its limit.
Flat timing, scan shift, the four-state run, the streams and sign-off were
not run on this layout.

4. Decision
===========

Each part's latency becomes the middle of its range of arrivals, and for the
branches the arrival at their pins plus the minimum and maximum clock tree
path of their view, so that the ranges of all parts are centred on one aim.
That is run top_28_middle.
