.. ===========================================================================
.. top_43_radio_bist.rst  Radio registers together, BIST clock tree twin, eco aim
.. ===========================================================================

==========================================================================
Run top_43_radio_bist: radio registers, BIST clock twin and the eco's aim
==========================================================================

1. Cause
========

Release 1.3.1 (run release_1_3_1) is signed off at both levels, but three of
its own figures missed:

* ``check-handoff-sdc`` failed on the top's ``clk_radio`` ports, up to
  11.97 ps against 5 ps. Sign-off counts a port's budget from the register
  nearest the clock's mean arrival, chosen at each corner in a session of
  its own. The top has seven ``clk_radio`` registers. Placed in two groups
  1.2 mm apart, they came on three subtrees of the radio tree, from
  3.205 ns to 3.302 ns at the slow corner, and the register nearest the
  mean was ``cap_delay_q[0]`` at the slow corner and ``cap_delay_q[1]`` at
  the typical and fast ones. No single register with one offset followed
  both within 5 ps.
* The flat setup aim of +0.10 ns was missed: +0.008 ns.
* The flow closed on four of five placement seeds. On seed 5 the memory test
  compares missed by 0.036 ns once their launch was moved to the BIST clock
  pin, and seed 4 stopped in detailed routing.

The compare misses have one cause. A memory's read data in the test leave
with its BIST clock, and the compare registers take them, but the memories'
timing views launch read data from the read clock alone, so the flow's
repairs time the compares from the read clock. The BIST clock pins had a
tree of their own, built by the tree builder apart from the memories' tree
and balanced to it at placement. Routed, the two trees came apart by up to
0.13 ns either way, and by a different amount on each seed: the BIST clock
pins were 0.127 ns early on release 1.3.1's layout and 0.118 ns late on
seed 5. Late, the compares miss; early, the BIST clock pins widen the core
skew, since they are already the die's earliest sinks.

2. Changes
==========

Each step was judged at the final stage, with ``check-flat-timing`` and
``check-clock-tree`` on the routed die. Steps a to d ran on placement seed
1 of the top with the branch of release 1.3.1. The branch's layout is
unchanged by every step: its clock tree stage and its eco stage gave the
same databases as release 1.3.1's, since it keeps the builder's BIST tree
and its slacks stand above every new aim.

* a. The top's seven ``clk_radio`` registers go to one spot before
  legalization, the spot of the register nearest the others. The tree
  builder then put all seven on one leaf, and the radio tree fell from 86
  to 47 cells. Their arrivals came within 0.3 ps of each other at every
  corner (3.1455 ns to 3.1458 ns at the slow corner). Setup +0.040 ns, but
  the compares missed by 0.083 ns with the BIST clock pins 0.10 ns to
  0.13 ns after the read clock pins. The same flow on seeds 2 and 3: the
  compares missed by 0.013 ns on seed 2, and on seed 3 the BIST clock pins
  came up to 0.095 ns before the read clock pins, as the die's earliest
  sinks, and the core skew reached 0.618 ns.
* m. The eco stage's setup aim raised from 0.02 ns to 0.10 ns on seed 3
  of step a: the flat setup went from +0.047 ns to +0.104 ns and the
  compares to +0.176 ns, for 46 um2 more cells, but the skew rose to
  0.652 ns.
* b. The BIST clock pins get a twin of the memories' tree, cell for cell,
  each cell beside its original, from a buffer beside the memory test's
  gate, and each BIST clock pin goes on the twin of the net that clocks
  its memory. Balanced at the root as before. Routed, the BIST clock pins
  came 0.017 ns to 0.035 ns after the read clock pins at all six memories,
  against 0.10 ns to 0.13 ns in step a. Flat setup +0.034 ns, compares
  +0.017 ns, skew 0.519 ns.
* c. The eco stage times the compares against the BIST clock: the routed
  database is extracted at the end of the route stage, and before the
  repair every register behind the memory test's gate gets the clock's
  setup uncertainty plus the BIST clock pins' largest lateness against the
  read clock pins of their ports. Flat setup +0.071 ns, compares +0.075 ns.
* d. With c, the eco stage aims at 0.10 ns of setup. Flat setup
  +0.142 ns, compares +0.125 ns, skew 0.520 ns, insertion 2.809 ns. This is
  the flow of commit 73b88eb.
* e. The route stage leaves the router's last violations to the eco stage,
  which routes again what its repairs touch and fails on any violation
  left. On seed 7 (below) the eco stage's routing cleared the one
  violation that the router had left. Commit a562d5d; a layout whose route
  stage is clean gets the same databases.
* f. Tried and dropped: after the eco stage's repair, the BIST clock pins
  timed again and, where they came later, the compares' uncertainty raised
  and the repair run once more. On seed 2 the BIST clock pins had come
  0.374 ns late, and against the new uncertainty of 0.591 ns the second
  repair ended 0.117 ns short. The flat timing's compares went from
  -0.133 ns to -0.040 ns, still a miss, so the step was not kept.
* g. A clean clone of 73b88eb ran ``make signoff`` on draw 1 (step d). Both
  levels passed their whole sign-off runs, the top at +0.150 ns of setup
  and +0.127 ns of hold, and ``check-handoff-sdc`` passed with the top
  within 1.15 ps and the branch within 3.20 ps. But the standard cells drew
  67.633 mW at full load, 2.8% over release 1.2 against the target of 2%,
  and 8.247 mW idle. The global route stage's repair had sized the cells
  of draw 1 up by 2.2% more than on release 1.3.1's layout of the same
  draw. ``check-idle-power`` on draws 4 and 7 gave 66.828 mW and 66.692 mW
  at full load, 8.117 mW and 8.058 mW idle. Release 1.3.2 takes draw 7 for
  the top (commit e462ee9), which also has the least cell area of the
  seven.

3. Result
=========

The table gives the flow of step e on seeds 1 to 7 of the top's global
placer, with the branch of release 1.3.1. Seeds 1 to 6 ran with the flow
of step d, whose route stage was clean on each, so that step e gives them
the same databases; seed 7 stopped there in detailed routing and is given
with step e. Setup is at the slow corner and
hold at the fast one, from the final stage, in ns. The flat columns come
from ``check-flat-timing``: setup over the die and the memory test compares
with their launch moved to the BIST clock pin. Skew and insertion come from
``check-clock-tree`` with the BIST clock pins counted. Overflow is in tracks
at the first route and at the end of the global route stage.

==== ======= ======= ======= ======== ======= ========= ========= ==========
Seed Setup   Hold    Flat    Compares Skew    Insertion Overflow  Violations
==== ======= ======= ======= ======== ======= ========= ========= ==========
1    +0.142  +0.123  +0.142  +0.125   0.520   2.809     49 / 44   0
2    +0.134  +0.135  +0.083  -0.133   0.402   2.854     84 / 139  0
3    +0.118  +0.119  +0.118  +0.121   0.448   2.659     79 / 371  0
4    +0.109  +0.135  +0.109  +0.169   0.589   2.710     44 / 159  0
5    +0.105  +0.138  +0.047  +0.189   0.464   2.795     24 / 37   0
6    -0.017  +0.027  -0.017  +0.097   0.632   2.910     65 / 52   0
7    +0.138  +0.132  +0.138  +0.138   0.469   2.901     30 / 232  0
==== ======= ======= ======= ======== ======= ========= ========= ==========

Seeds 1, 3, 4, 5 and 7 pass every check; seed 7 is the layout of release
1.3.2. On seed 7 the router left one TopMetal1 spacing violation over the
edge of ``u_cov2``, beside its address and clock pins, which the eco
stage's routing cleared. The misses:

* Seed 2: the BIST clock net that reaches the upper stack went round in
  routing, and its BIST clock pins read a transition of 0.338 ns at
  ``u_cov1``. The eco stage's repair of the clock-path limit then gave
  three of the six BIST clock pins buffers of their own, 0.26 ns later,
  after the compares' uncertainty had been set from the routed
  extraction. The compares missed by 0.133 ns.
* Seed 6: the read data of ``u_cov3`` into its compare registers and into
  the covariance accumulator miss by 0.017 ns after four rounds of the eco
  stage's repair, and the core skew is 0.632 ns, from a register of the
  pilot queue to one of the sequencer.

With the twin tree, the six BIST clock pins of a draw keep within 0.09 ns
of each other against their read clock pins at the final stage, but the
twin as a whole moves with the memory test's gate and its chain, from
0.17 ns early on seed 6 to 0.11 ns late on seed 3, and 0.37 ns late on seed
2. The eco stage's uncertainty follows that lateness on every seed but 2.

On seed 5 the die's worst path is the ``out_ready`` input into the output
queue, at +0.047 ns in the flat timing against +0.105 ns in the flow,
which times the port from the SDC's budget.

4. Misses
=========

* The flow closes at its final stage on five of seven seeds, and on four of
  the first five, not on each of five: seeds 2 and 6 miss.
* The global route leaves 37 to 371 tracks at the end of its stage against
  at most 9. The edges lie where the memories' pin channels meet the
  TopMetal1 columns over the inner memories, as in top_41_memory_test and
  top_42_memory_clock. The memories' address, clock and control pins sit
  within 32 um of each other on each memory's pin edge, and the nets that
  reach the channels from the logic cross the inner memories on
  TopMetal1, the only upright layer over a memory. The twin tree adds two
  such nets a stack.
* The flat setup aim of +0.10 ns holds on seeds 1, 3, 4 and 7, not on 5.
* The full-load power of the standard cells varies with the draw: 66.69 mW
  to 67.63 mW over the three draws measured, against the target of at most
  67.12 mW (2% over release 1.2). The idle power, 8.06 mW to 8.25 mW,
  misses its target of the same 2% (7.38 mW) on every draw.
