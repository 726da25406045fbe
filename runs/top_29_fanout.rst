.. ===========================================================================
.. top_29_fanout.rst  Coarse gates behind a buffer of their own
.. ===========================================================================

=====================================================
Run top_29_fanout: the clock port's fanout at the top
=====================================================

1. Cause
========

The first clean-checkout ``make signoff`` of release 1.1, at commit 0aec2d8
with the layouts of branch_17_middle and top_28_middle, passed the branch's
sign-off and stopped at the top's, which failed its electrical check. The
``clk_core`` port of the top drove nine loads, the seven coarse gates, the
first cell of the ungated registers' part and the buffer of the branches'
part, against the kit's fanout limit of 8.

.. code-block:: text

   SIGNOFF PASS fde_branch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  electrical   13 of 19 items passed, 393 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clk_core 9 (at most 8)

The flow's own electrical report of the tree stage was empty, since it does
not count the fanout of a port. The run was stopped there, and neither the
release runs nor the project's checks ran on that build.

2. Change and result
====================

Where the gates would take the port's net past eight loads, as the top's
seven do, they share a buffer (``sg13g2_buf_8``) beside the pin, ahead of
their own subtrees. The branch's port keeps five loads and no buffer, and
the branch's layout stayed that of branch_17_middle, byte for byte.

The table compares the top with top_28_middle. Both were built at 4 threads.

============================== ================= =================
Figure                         top_28_middle     top_29_fanout
============================== ================= =================
Loads of the ``clk_core`` port 9                 3
Skew, slow corner              0.470 ns          0.354 ns
Insertion, slow corner         3.036 ns          2.924 ns
Worst clock slew, slow corner  0.209 ns          0.257 ns
Flat setup, slow               +0.004 ns         +0.091 ns
Flat hold                      +0.089 ns (fast)  +0.073 ns (slow)
Global route overflow          5 tracks          8 tracks
============================== ================= =================

.. code-block:: text

   PASS clock-tree: clk_core insertion 2.924 ns (limit 5.1), skew 0.354 ns (limit 0.6) at the slow corner
   FAIL clock-slew: 1 pins over the 0.25 ns limit at slow func, worst 0.257 ns at clkbuf_1_0_0__00884_/A; 1 pins over the 0.25 ns limit at slow shift, worst 0.257 ns at clkbuf_1_0_0__00884_/A

3. What failed and what followed
================================

The clock slew failed at the second cell of the solver's trunk. Its driver,
the trunk's first inverter, is an ``sg13g2_inv_2`` beside the gate that
drives a wire up the strip. After placement that input read 0.224 ns, and
routed 0.257 ns. The tree builder had sized the inverter for its estimate.
Idle power, sign-off and the other checks were not run. The next run,
top_30_trunks, sizes up the drivers of slow tree inputs after the tree.
