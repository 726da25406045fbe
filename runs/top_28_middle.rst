.. ===========================================================================
.. top_28_middle.rst  Clock parts centred on one aim
.. ===========================================================================

===============================================
Run top_28_middle: parts centred on one aim
===============================================

1. Cause and change
===================

In top_27_leaves the parts of ``clk_core`` were aligned by their mean
arrival, and the late end of the ungated registers' part left a skew only
11 ps under its limit. Each part's latency is now the middle of its range
of arrivals. For the branches the range runs from the arrival at their pins
plus the minimum clock tree path of their view to the arrival plus the
maximum path. The ranges of all parts are thus centred on one aim. The branch
with the same change is branch_17_middle. Both levels were built with the
layout tool at 4 threads, as the release builds them. This run closes the
third attempt toward the idle aim of 8.0%. Its layouts went to the first
clean-checkout run of release 1.1, whose sign-off of the top failed on the
clock port's fanout (top_29_fanout).

A probe with ``repair_clock_tree -no_timing`` after the balance gave
identical figures and was not kept.

2. Tree stage
=============

The table gives each part at the clock tree stage, from placement estimates
at the slow corner. The latency built is the tree builder's before the
part's chain, and the balanced latency is the one reached with the chain.

============================================ ======= ========== ====== ==========
Part                                         Sinks   Built (ns) Chain  Balanced
                                                                cells  (ns)
============================================ ======= ========== ====== ==========
Branch, ungated registers and memories       59      0.62       4      1.205
Branch, control                              154     0.59       5      1.225
Branch, FFT                                  468     0.88       1      1.235
Branch, MAC                                  449     0.64       4      1.231
Branch, overlap-save early words             112     0.72       3      1.200
Top, ungated registers and memories          455     2.11       4      2.759
Top, branch pins                             4       1.20       2      2.821
Top, solver                                  2673    1.99       5      2.780
Top, sequencer MAC-pass registers            168     1.82       6      2.735
Top, covariance accumulator                  827     1.44       11     2.811
Top, residual and estimate inputs            256     1.49       10     2.788
Top, combiner                                182     1.28       12     2.774
Top, output queue                            228     1.09       14     2.799
Top, pilot queue and 6 fine gates            302     0.82       15     2.744
============================================ ======= ========== ====== ==========

The branch pins' built latency leaves out the branch's own insertion of
about 1.2 ns. Of the pilot queue's 302 sinks, 274 are on the gate's own net.

3. Result
=========

Every project check of the die passed on these layouts:

.. code-block:: text

   PASS check-idle-power: idle standard-cell power 7.184 mW is 10.9% of full load 65.988 mW at typ_1p20V_25C, limit 15%
   PASS flat-timing: no negative slack in 4 corners and modes, worst setup 0.004 ns (slow func), worst hold 0.089 ns (fast func)
   PASS clock-tree: clk_core insertion 3.036 ns (limit 5.1), skew 0.470 ns (limit 0.6) at the slow corner
   PASS clock-slew: 13379 clock-network inputs within the 0.25 ns limit in 6 corners and modes, worst 0.209 ns at clkbuf_13_2_0__00887_/A (slow func)
   PASS gated-share: 93.3% of 10035 core flops behind a clock gate, at least 90%

The latest clock pin is ``u_solver.gate_en_q`` and the earliest
``u_pilq.entry_q[0][14]``. The worst clock slew lies 41 ps below the limit.
The scan shift check passed on 38 chains and the four-state run passed. The
streams gave 3584 transfers identical. Utilization went from 52.0% to 53.7%
at the branch and from 52.0% to 54.2% at the top.

The balancing chains were named ``*_delay`` in these runs. The power check
counts them in the clock group but not in its table by root, where they
come to about 0.11 mW in idle. From the release on they are named
``clkdly_*`` and the check counts them under their root.

The table compares this run with top_27_leaves and release_1_0. Power is at
the typical corner, in idle unless noted.

==================================== ============ ============= =============
Figure                               release_1_0  top_27_leaves top_28_middle
==================================== ============ ============= =============
Idle power                           7.989 mW     7.066 mW      7.184 mW
Full load power                      65.866 mW    66.370 mW     65.988 mW
Idle share                           12.1%        10.6%         10.9%
``clk_core`` tree, top               2.817 mW     2.004 mW      2.150 mW
``clk_core_blocks`` tree, top        \-           0.444 mW      0.431 mW
``clk_core`` trees, four branches    1.834 mW     1.141 mW      1.145 mW
Radio tree, top                      0.155 mW     \-            0.194 mW
Radio trees, branches                0.207 mW     \-            0.169 mW
Register clock tree                  0.062 mW     \-            0.090 mW
Gated clocks at full load, top       9.714 mW     11.030 mW     10.862 mW
Gated clocks at full load, branches  5.171 mW     5.140 mW      5.137 mW
``clk_core`` skew                    0.362 ns     0.589 ns      0.470 ns
``clk_core`` insertion               3.136 ns     3.295 ns      3.036 ns
Worst clock slew                     0.238 ns     0.211 ns      0.209 ns
Setup, top, slow                     +0.143 ns    +0.065 ns     +0.004 ns
Hold, top, fast                      +0.136 ns    +0.115 ns     +0.113 ns
Setup, branch, slow                  +0.475 ns    +0.403 ns     +0.130 ns
Hold, branch, fast                   +0.081 ns    +0.108 ns     +0.090 ns
Overflow, top (tracks on edges)      9 on 9       4 on 4        5 on 5
==================================== ============ ============= =============

The timing of release 1.0 is that of branch_12_corners and top_23_eco in the
run table. Full load is 0.2% over release 1.0.

4. What failed or went unchecked
================================

No check that was run failed. The top's setup slack is only +0.004 ns. The
repair stage on the routed design already repaired on each corner's own RC
with setup aimed at 0 ns, and it stopped at +0.004 ns, which the flat check
read as well. The release therefore aims the repair's setup at 0.02 ns.

Sign-off and the check of the hand-off SDCs, which needs sign-off's
parasitics, were not run on these trial layouts.

5. Why the idle aim of 8.0% is not reached
==========================================

After the third attempt, closed by this run, the idle power is 7.184 mW of
65.988 mW. The table gives the parts of it that the clock tree does not
change.

==================================== ==========
Fixed part of idle power             (mW)
==================================== ==========
Flops whose clock no gate stops      2.212
Logic                                0.619
Radio clock trees                    0.363
Register clock tree                  0.090
Gates and gated trees                0.065
Total                                3.35
==================================== ==========

An idle share of 8.0% of 66 mW is 5.28 mW, so the core trees ahead of the
gates would have to fall to about 1.9 mW from 3.73 mW (2.58 mW at the top
and 1.15 mW in the branches). The top's ungated tree serves 455 registers
and memories spread over the strip, 258 of them in the sequencer and 135 in
the register port, with the memories in the middle. Its wires and leaves
alone come to about 2 mW at any balance. The aim therefore needs fewer
ungated registers, which is an RTL change outside this work since the RTL
is frozen, or a placement fence that gathers them, while the top's setup
slack stands at 0.004 ns.
