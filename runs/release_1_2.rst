.. ===========================================================================
.. release_1_2.rst  Release 1.2 from a clean checkout of db3860b
.. ===========================================================================

==================================================
Run release_1_2: release 1.2 from a clean checkout
==================================================

1. Change and run
=================

Release 1.2 is commit db3860b. Against release 1.1.1 (commit 502cfd1) it
changes the top's layout flow in two ways, both from top_39_corners:

* Beside both ends of the inner memory of each of the top's memory stacks,
  over the memory's height and 20 um past its pin edge, a zone 80 um wide
  is a partial placement blockage of 40%. Global placement fills it to at
  most that share, and legalization leaves it free of cells.
* The top's global routes go by congestion alone, without weighting the
  nets by their slack, and the repairs on the global routes mend timing.

The RTL, the ports, the pins, the outlines, the branch and every other
script are those of release 1.1.1.

A fresh clone of db3860b, with an empty build folder, ran ``make signoff``
at eight sign-off cores. It synthesized both levels, built them to GDS
(branch_19_routes and top_39_corners s1), ran the whole sign-off of the
branch and then the top with ``--record``, built the hand-off views and ran
the project's checks of the routed die. It ended with exit status 0 after
1 hour 37 minutes. ``signoff run --release`` ran on the same build at both
levels, each in an output folder of its own, while ``make signoff`` went
on. The faulty inputs of the checks and ``make macro-map`` ran on the same
build afterwards.

The branch's DEF came out byte-identical to that of release_1_1. The top's
DEF is byte-identical to that of top_39_corners s1, built before in the
working checkout.

2. Sign-off
===========

Both levels passed the whole runs and the release runs. The first two lines
are the whole runs, the last two the release runs.

.. code-block:: text

   SIGNOFF PASS fde_branch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fde_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS fde_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fde_top: 31 passed; not applicable: frozen, rebuilt, faults

The ``--record`` runs rewrote ``runs/signoff.csv``: the branch's figures
are unchanged, and the top's changed as the table gives.

=============================== ================ ================ ================ ================
Figure                          Branch, 1.1.1    Branch, 1.2      Top, 1.1.1       Top, 1.2
=============================== ================ ================ ================ ================
Setup slack, slow, max RC       +0.244 ns        +0.244 ns        +0.196 ns        +0.083 ns
Hold slack, fast, min RC        +0.082 ns        +0.082 ns        +0.136 ns        +0.101 ns
Port registers from their mean  0.046 ns         0.046 ns         0.194 ns         0.213 ns
Power, typical, workload        8.30 mW          8.30 mW          80.48 mW         80.26 mW
Static drop                     0.04%            0.04%            0.06%            0.06%
Cell area                       234,780 um2      234,780 um2      830,498 um2      843,865 um2
Wire length                     0.752 m          0.752 m          4.602 m          4.499 m
=============================== ================ ================ ================ ================

3. Global route of the top
==========================

The top's global route stage left 3 tracks over the adjusted capacity on 3
gcell edges at its first route and at its end, all with free tracks,
against 22 and 10 in release 1.1.1. Detailed routing ended with no
violation after the filler cells.

4. The project's checks
=======================

Every check of the routed die passed. The lines below are their verdicts in
the log of ``make signoff``.

.. code-block:: text

   PASS four-state: no control output unknown in 19038 core cycles after reset, 256 bins out
   PASS scan-shift: 38 chains of 7 to 424 flops shift unchanged, and each of the 10309 registers lies on exactly one chain
   streams: 3584 transfers identical in cycle, bin and data, core cycles 6826 to 68768
   PASS check-idle-power: idle standard-cell power 7.240 mW is 11.0% of full load 65.801 mW at typ_1p20V_25C, limit 15%
   PASS utilization: fde_branch starts at 52.0%, fde_branch ends at 53.7%, fde_top starts at 52.0%, fde_top ends at 54.7% (start 52% within 0.5, branch 1.5:1 within 1%)
   PASS gated-share: 93.3% of 10035 core flops behind a clock gate, at least 90%
   PASS flat-timing: no negative slack in 4 corners and modes, worst setup 0.033 ns (slow func), worst hold 0.091 ns (fast func)
   PASS clock-tree: clk_core insertion 3.169 ns (limit 5.1), skew 0.507 ns (limit 0.6) at the slow corner
   PASS clock-slew: 13184 clock-network inputs within the 0.25 ns limit in 6 corners and modes, worst 0.180 ns at clkbuf_16_8__f__00887_/A (slow func)
   PASS check-handoff-sdc: 12 sessions, worst difference 3.18 ps against the 5 ps limit
   PASS antenna: 0 violations of 31 rules

The table compares the figures that moved with release 1.1.1
(release_1_1_1). The others are unchanged.

=============================== ==================== ====================
Figure                          Release 1.1.1        Release 1.2
=============================== ==================== ====================
Flat setup, slow ``func``       +0.053 ns            +0.033 ns
Flat hold, fast ``func``        +0.090 ns            +0.091 ns
Flat setup, slow ``shift``      +1.461 ns            +1.644 ns
Flat hold, fast ``shift``       +0.124 ns            +0.098 ns
Core clock insertion, slow      2.776 ns             3.169 ns
Core clock skew, slow           0.366 ns             0.507 ns
Worst clock-path slew           0.174 ns             0.180 ns
Idle standard-cell power        7.580 mW             7.240 mW
Full-load standard-cell power   66.025 mW            65.801 mW
Idle share                      11.5%                11.0%
Top utilization, routed         54.2%                54.7%
Hand-off SDCs, worst difference 2.72 ps              3.18 ps
=============================== ==================== ====================

The core clock's skew rose by 0.14 ns and stays 0.09 ns under its limit of
0.6 ns. The latest core clock pin is that of the memory ``u_wgt1`` at the
south edge, at the far end of the tree of the top's ungated registers and
memories, and the earliest a register of the pilot queue. Full-load power
is 0.1% under release 1.0's 65.87 mW, although the top has 1,892 more
cells than in release 1.1.1 (top_39_corners).

5. Hand-off
===========

``make handoff`` wrote the views of both levels from commit db3860b. Its
manifests note one uncommitted change, ``runs/signoff.csv``, which the
``--record`` runs had rewritten with this release's figures before the
views were gathered. The table gives the SHA-256 of each view, to its first
16 digits. The branch's views equal those of release_1_1_1 but for its
extractions, which differ in their date line. Every view of the top
changed.

=================================== ================== ===================================== ==================
Branch view                         SHA-256            Top view                              SHA-256
=================================== ================== ===================================== ==================
``fde_branch.gds``                  3e83476796d512bf   ``fde_top.gds``                       341b837b60b1070a
``fde_branch.lef``                  2e272455b0f702f6   ``fde_top.lef``                       e291508eb35e4df6
``fde_branch.v``                    8723d175fc68a756   ``fde_top.v``                         c9d49b4585debdab
``fde_branch_slow.lib``             814a8eecbe6cffd6   ``fde_top_slow.lib``                  853fc76ece1e193e
``fde_branch_typ.lib``              4614264567f92fd6   ``fde_top_typ.lib``                   fdd17306583cfa26
``fde_branch_fast.lib``             a6e251993daacba4   ``fde_top_fast.lib``                  aa61660fc2ca6759
``fde_branch_slow.spef``            314f048d87fe53d1   ``fde_top_slow.spef``                 88b6fcba3d472eb0
``fde_branch_typ.spef``             ff41e9709e693056   ``fde_top_typ.spef``                  9eab1b5f93b3bd8f
``fde_branch_fast.spef``            b10e33d6c0f458bc   ``fde_top_fast.spef``                 27b766883e5e602e
``fde_branch.func.sdc``             24b9ac053d4f631c   ``fde_top.func.sdc``                  f9f6a9c92f8dfba7
``fde_branch.shift.sdc``            74859c124ef4e95f   ``fde_top.shift.sdc``                 772523bfdbb9a30f
=================================== ================== ===================================== ==================

The top's hand-off SDCs take new reference pins, chosen from the new tree:
``u_solver.g_lane[0].u_lane.s2_ir_q[64]$_DFFE_PP0P_/CLK`` with +58.6 ps for
``clk_core``, ``cap_en_q$_DFF_PP0_/CLK`` with +2.1 ps for ``clk_radio`` and
``u_regs.rdata_q[0]$_DFFE_PP0P_/CLK`` with 0.0 ps for ``clk_reg``
(integration notes, section 4.3).

6. What failed or went unchecked
================================

Nothing of sign-off or of the project's checks failed. On the same build
the faulty inputs of the checks ran afterwards, and ``test-checks-timing``,
``test-checks-sim``, ``test-check-streams``, ``test-handoff-sdc``,
``test-checks-power``, ``test-check-antenna``, ``test-floorplan-check`` and
``test-floorplan-check-top`` each saw every faulty input fail as expected.
``make macro-map`` then wrote the replacement map from the routed netlists
of this build. Against release 1.1.1's map, the repairs had sized the bypass
multiplexer of two of the top's reset synchronizers down
(``sg13g2_mux2_2`` to ``sg13g2_mux2_1``), and the top's standard-cell area
grew by 1.6%. Eleven mutants survive, as in release 1.1, each with its
reason in FDE equalizer: top-level testbench, section 5.

The idle share of 11.0% stays above release 1.1's aim of 8.0%, after the
three attempts recorded in top_25_behind to top_27_leaves. The flow's
timing closure depends more on the placement draw than before: with the
same flow, placement seed 4 missed setup by 0.194 ns in the flow's final
reports (top_39_corners). The release uses seed 1, which sign-off passes.
