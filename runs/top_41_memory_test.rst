.. ===========================================================================
.. top_41_memory_test.rst  First layouts of the top with the memory test
.. ===========================================================================

====================================================
Run top_41_memory_test: the top with the memory test
====================================================

1. Cause
========

The netlist of the memory test (``runs/rtl_01_memory_test.rst``) was built
through the top's flow of release 1.2 with the spare cells and the new
outline. Its first global route ended 825 tracks on 610 gcell edges over the
adjusted capacity, and detailed routing stopped with one TopMetal1 spacing
violation. The congestion stood over the inner memories of both stacks
(``GRT-1288``, tightest area near 1987.2, 1454.4 um over ``u_cov0``).

Synthesis had merged the test word expansion of the six top memories into
one 64-bit write bus and one 64-bit expected bus, since all six compare
units took the background and value from the same controller registers.
Each bus reached all six memories, so 128 more wires crossed each stack.

2. Changes
==========

Each change was judged at the global route stage of placement seed 1, and
the last at the final stage of seeds 1 to 5.

* Each of the top's compare units registers the background and value
  itself (RTL commit 1e61fdd), so that each memory's expansion is its own.
  The first route then ended 12 tracks over, and 52 at the end of the stage.
  The final stage missed setup by 0.122 ns on the compare registers of
  ``u_cov0`` and ``u_wgt0``: the memories launch at 3.219 ns on the tree of
  the ungated registers, and the compare registers, behind the test's
  coarse gate, captured at 2.728 ns.

  ::

    Startpoint: u_wgt0.u_macro (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_wgt0_test.mismatch_q[15]$_DFF_PP0_
       3.219    3.219   clock network delay (propagated)
       5.526    8.745 ^ u_wgt0.u_macro/A_DOUT[62] (RM_IHPSG13_1P_256x64_c2_bm_bist)
       2.728    9.961   clock network delay (propagated)
                -0.096   slack (VIOLATED)

* The memory test's clock gate is no coarse gate. It stays in the tree of
  the ungated registers and memories, so that the compare registers and the
  memories' BIST clock pins arrive with the memories' own clock pins. Seed 1
  then closed at +0.034 ns, the core skew fell to 0.430 ns, and the first
  route ended 25 tracks over and the stage 18.
* Two arrangements of the test logic in the outer memories' pin channels
  were tried and dropped, each with the merged or the separate expansions:
  a fenced region of two rows along the next memory's back held too little
  (detailed placement 488 sites short), and regions of the channel's four
  rows, fenced or shared, left 1,872 and 2,532 tracks at the end of the
  stage. The rows of the outer channels had held the hold cells and buffers
  of the memories' own pins, and those went to the south edge below the
  lower stack, whose channel then overflowed along the die's edge. With
  the adopted flow, the write word expansion alone in two rows of each
  outer channel, beside the next memory's back, left 68 and 67 tracks on
  seed 1, against 25 and 18 without it (run b4 in the run table).

3. Result
=========

The table gives the final stage of the adopted flow on seeds 1 to 5 of the
top's global placer. Setup is at the slow corner and hold at the fast one,
in ns. The overflow is in tracks over the adjusted capacity at the end of
the first route and at the end of the global route stage. Detailed routing
left no violation on any seed.

==== ========= ========= ========= ========= ==========
Seed Setup     Hold      Overflow  Overflow  Violations
                         first     end
==== ========= ========= ========= ========= ==========
1    +0.034    +0.122    25        18        0
2    +0.029    +0.106    44        41        0
3    +0.044    +0.114    111       105       0
4    +0.048    +0.126    30        28        0
5    +0.044    +0.109    34        32        0
==== ========= ========= ========= ========= ==========

The flow closes at its final stage on all five seeds. The worst paths are
the read data of ``u_cov2`` and ``u_cov3`` into their compare registers and
the covariance accumulator.

4. Misses
=========

Two aims of the layout are missed. The global route leaves 18 to 105 tracks
over the adjusted capacity, against at most 9. Every such edge has free
tracks, and detailed routing is clean. The edges lie over the inner memories
of both stacks (y 1,350 um to 1,450 um and 300 um to 350 um), where the test
logic of the middle memories and its hold cells, placed in the strip, reach
their memories across the inner one. The release takes seed 1, with the
least overflow. The flat setup aim of +0.10 ns is missed too, with +0.03 ns
on the read paths of the covariance memories, which launch from the late
end of the ungated tree. The output queue's ``out_ready`` paths are no
longer among the worst 20.
