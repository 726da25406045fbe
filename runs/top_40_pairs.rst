.. ===========================================================================
.. top_40_pairs.rst  Covariance pairs and the queues' gates
.. ===========================================================================

=====================================================
Run top_40_pairs: covariance pairs and queues' gates
=====================================================

1. Cause
========

Seed 4 of the global placer missed setup in top_39_corners by 0.194 ns.
Built again from the floorplan with the flow of release 1.2, it came out
the same, with 8 and 7 tracks over the adjusted capacity at the first
route and at the end of the global route stage and -0.194 ns of setup at
the final stage. Its 22 failing ends fall into two groups.

The worst is the output queue's input ``out_ready``, 0.194 ns short. The
port's wire takes 0.61 ns through the east channel to the strip, five
gates between the channel's mouth and the queue's region 0.47 ns, a chain
of 16 buffers and inverters 1.57 ns, and the last inverter, the entry's
multiplexer and a hold buffer 0.35 ns. The queue's region holds its 239
registers alone, and 957 of the 959 gates between them and the registers
and ports that feed them lie outside it, in a ring round its edges. The
repair's fanout buffers of the load control follow that ring, most with
one to three loads. The report gives the path as follows.

.. code-block:: text

        1    0.019    0.045    0.022    6.438 v out_ready (in)
        1    0.003    0.023    0.040    7.519 ^ _49330_/Y (sg13g2_inv_2)
        8    0.082    0.048    0.133    9.088 v fanout37211/X (sg13g2_buf_16)
                      0.041    0.000    9.433 ^ u_outq.entry_q[1][13]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_2)
                                       -0.194   slack (VIOLATED)

The others are read paths of ``u_wgt1``, ``u_wgt0``, ``u_cov3`` and
``u_cov2``, 0.028 to 0.089 ns short. Each starts 5.45 ns after the
memory's clock at the slow corner and runs through a weak buffer at the pin
over a long wire. Bit 26 of ``u_wgt1`` drives 658 um through a
``sg13g2_buf_1`` to its register 174 um past the stack's east end, and
bit 45 of ``u_cov3`` runs 989 um round ``u_cov2`` and 440 um more to the
smoother. The routed repair mended most of them in its last round, which
cut the failing ends from 22 to 8, but ``out_ready`` gained 1 ps, so the
round was taken back for too little gain and the read paths stayed as
they were.

The read paths of the middle memories are short of margin on every seed.
Their pins face the back of the inner memory, so their wires leave the
channel at the stack's ends and turn round the inner memory. The
accumulator's register takes one memory of each stack into each half of
its word (``u_cov0`` with ``u_cov2`` and ``u_cov1`` with ``u_cov3``,
which its lanes rotate and update into each other), so global placement
left it between the stacks, nearer the upper one. On seed 1 the read data
of ``u_cov3`` ran 936 um and 445 um to the smoother at y 838 um, and
``u_cov3`` set the worst slack of seed 1 (+0.041 ns). The memories also
launch late. Their clock pins are sinks of the tree of the ungated
registers, and their capture registers of gated subtrees, which meet only
at the port, so the 5% derates count in full on both sides. On seed 1 the
launch clock of ``u_cov3`` is 3.107 ns against 2.590 ns at its register.

2. Changes
==========

Each change was judged on seeds 1 to 5 at the global route stage, and the
promising ones were taken to the final stage. A layout picture of the
queue's corner on seed 4 showed the ring of gates round the region.

* Read registers at the pins. Every register that takes one memory's read
  data straight in, beside its own output and its controls, was placed
  with the gates in front of it in a region of four rows next to the
  memory's pins. With the registers of all six memories the smoother's
  inputs crossed the inner memories, and the first route of seed 1 left
  1,157 tracks. With those of the two weight memories alone, their read
  paths gained 0.16 to 0.74 ns at the global route stage, but the region
  took four of the five rows of the outer channel, and on seed 2 the
  weight memory's input cells went past the next memory (26 tracks). With
  60 um channels for the weight memories the first route left 78 and 25
  tracks on seeds 3 and 5, and with the regions released after global
  placement 33 and 68 on seeds 1 and 2. This was dropped.
* The queue's gates fenced with its registers, in a region of 228 um by
  200 um. ``out_ready`` met on every seed, but on seeds 3 and 12 global
  placement put the covariance accumulator west of the stacks and the
  solver lane east of them, and the first route left 61 and 55 tracks over
  the upper stack. The same region with the registers alone kept the usual
  arrangement on seven seeds, and the gates fenced in a region of 160 um
  by 287 um moved it on seeds 3 and 12 again. This was dropped.
* The queue's gates placed after global placement. The region holds the
  registers through global placement as before, so on the release's
  stacks global placement comes out as in release 1.2. Every gate whose
  loads all lie in the group, or in front of it, is then moved onto the
  middle of its loads, from the registers back, and the region is released
  for detailed placement and the repairs. On the release's stacks this
  closed seeds 1 to 9, but seed 10 missed by 0.131 ns on a read path of
  ``u_cov3``, and the first routes of seeds 6, 7 and 10 left 12, 13 and 12
  tracks.
* The covariance memories stacked in the pairs that the accumulator joins,
  ``u_cov0`` and ``u_cov2`` above and ``u_cov3`` and ``u_cov1`` below,
  found from the registers that take one memory's read data and another
  memory's register. The two halves of the accumulator's word then settled
  by their stacks, at y 588 um to 636 um and 1,017 um to 1,139 um, against
  770 um to 1,040 um for both halves on the release's stacks. With this
  alone the
  accumulator went west on 4 of 13 seeds, with the pilot queue north of
  the channel's mouth on seeds 7 and 12, and seed 7 left 54 tracks.
* The pilot queue in a region south of the output queue's, as wide as it
  and 268 um deep, at the same share of 45% once its flops are scan flops.
  Its gates are moved onto its registers after global placement in the
  same way. With it, the usual arrangement held on all ten seeds taken to
  the final stage. A region of 203 um by 210 um that ends at the lower
  stack's pin channel left 10 tracks at the first route of seed 1 and
  missed by 0.037 ns on seed 6, and was dropped.

The flow takes the last three together.

3. Result
=========

The table gives the final stage of release 1.2 and of this run on seeds 1
to 5. Setup is at the slow corner and hold at the fast one, in ns. The
overflow is in tracks over the adjusted capacity at the first route and at
the end of the global route stage, and the violations are those that
detailed routing left after the filler cells.

==== ======= ======= ========= ========== ======= ======= ========= ==========
\    Release 1.2                          This run
---- ------------------------------------ ------------------------------------
Seed Setup   Hold    Overflow  Violations Setup   Hold    Overflow  Violations
==== ======= ======= ========= ========== ======= ======= ========= ==========
1    +0.041  +0.098  3 / 3     0          +0.122  +0.133  13 / 3    0
2    +0.093  +0.130  2 / 1     0          +0.110  +0.123  3 / 2     0
3    +0.051  +0.129  4 / 3     0          +0.038  +0.064  1 / 1     0
4    -0.194  +0.101  8 / 7     0          +0.027  +0.124  8 / 2     0
5    +0.045  +0.132  2 / 1     0          +0.062  +0.094  1 / 1     0
==== ======= ======= ========= ========== ======= ======= ========= ==========

Seeds 6 to 10 were taken to the final stage as well. The release's
overflow of seeds 6 to 8 is from top_39_corners and that of seeds 9 and
10 from a global route of this run's own.

==== ========= ======= ======= ========= ==========
\    Release   This run
---- --------- ------------------------------------
Seed Overflow  Setup   Hold    Overflow  Violations
==== ========= ======= ======= ========= ==========
6    2 / 1     +0.012  +0.126  5 / 4     0
7    2 / 1     +0.068  +0.097  2 / 2     0
8    1 / 1     +0.033  +0.128  6 / 5     0
9    5 / 4     +0.068  +0.127  6 / 6     0
10   10 / 9    +0.055  +0.119  5 / 3     0
==== ========= ======= ======= ========= ==========

The flow closed setup and hold on all ten seeds, with 0 violations after
detailed routing and 0 antenna violations. The first route of seed 1 left
13 tracks on 12 edges, over the target of 9, with its tightest area at the
east corner of the lower stack, (2,433.6, 345.6) to (2,462.4, 374.4) um,
and the end of its stage left 3. Every other first route left 8 tracks or
fewer, and every stage ended with 6 or fewer.

``out_ready`` no longer misses, and its worst over seeds 1 to 5 rose from
-0.194 to +0.062 ns. The table gives, for each seed, the worst ``out_ready`` path from the final reports
and the worst read path with its memory, timed again on the final
databases with the slow corner's extraction, in ns. Where ``out_ready``
is not among the 20 worst paths of ``clk_core``, the slack of the 20th is
given.

==== ============ ============ ================ ================
\    ``out_ready``             Read data
---- ------------------------- ---------------------------------
Seed Release 1.2  This run     Release 1.2      This run
==== ============ ============ ================ ================
1    +0.140       +0.122       +0.041 u_cov3    +0.138 u_cov3
2    +0.144       over +0.325  +0.093 u_cov0    +0.110 u_cov3
3    +0.051       over +0.230  +0.094 u_cov1    +0.038 u_cov3
4    -0.194       over +0.135  -0.089 u_wgt1    +0.027 u_cov3
5    over +0.178  +0.062       +0.046 u_cov3    +0.087 u_cov3
==== ============ ============ ================ ================

With each pair in one stack, the read data of ``u_cov3`` reaches the
accumulator through 398 um of wire on seed 6. On the release's stacks it
ran 1,342 um to the smoother on seed 1 and 1,459 um to the accumulator on
seed 3. Its paths still set the worst slack of five of the ten seeds,
because the clock launches the memory 0.2 to 0.6 ns after its register in
the final reports (2.956 ns against 2.343 ns on seed 6), of which the
derates take about 0.26 ns.

The floorplan prints the pairs and the pilot region, and global placement
the gates that it moves, on seed 1 as follows.

.. code-block:: text

   floorplan: covariance memories stacked as u_cov0.u_macro with u_cov2.u_macro and u_cov1.u_macro with u_cov3.u_macro, 358 register links within the pairs
   floorplan: pilot queue of 302 cells, 19146 um2, in 160.00 x 268.38 um
   global placement: 796 gates moved onto the 240 cells of output_queue
   global placement: 879 gates moved onto the 316 cells of pilot_queue

The top has 60,165 to 63,748 cells over the release's five seeds and
59,902 to 62,973 over this run's ten, with 54.6% to 55.6% of the core
used.

4. Decision
===========

This run was built on release 1.2's netlist. Release 1.3 does not take it.
Its netlist carries the memory test (run top_41_memory_test), and on that
netlist the same three changes left setup at -0.142 ns and -0.283 ns and
the global route at 225 and 203 tracks over the adjusted capacity at the
first route on seeds 1 and 2 (213 and 182 at the end of the stage),
against +0.034 ns and +0.029 ns and 25 and 44 tracks with the flow of
release 1.2. The overflow lay along the lower stack (x 1,600 um to
2,500 um, y 300 um to 400 um) and over the upper stack's inner memory, and
the worst paths were the compare registers of ``u_cov0`` and the read data
of ``u_cov3``. With the pairs, the covariance memories' test logic and its
wires cross both stacks. This was not studied further.

5. What went unchecked
======================

Sign-off and the flat timing check were not run on any of these layouts,
so the +0.10 ns aim was judged on the flow's final reports alone. The
register stage that section 5.4 of the specification allows on the weight
memories' reads (phase 5 is free) and the clock of the memories, whose pins
arrive 0.2 ns to 0.6 ns after their capture registers, were not tried.
