.. ===========================================================================
.. release_1_1_1.rst  Release 1.1.1 from a clean checkout of 502cfd1
.. ===========================================================================

======================================================
Run release_1_1_1: release 1.1.1 from a clean checkout
======================================================

1. Change and run
=================

Release 1.1.1 is commit 502cfd1. In releases 1.0 and 1.1 the top's
TopMetal2 supply straps, which are its supply pins, ended 7.68 um inside
the outline, under the abstract's TopMetal2 obstruction, so a chip flow
that keeps out of the obstruction could not join them. The top's grid now
runs them to the west and east edges of the outline. Nothing else of the
design or the flow changed.

A fresh clone of 502cfd1, with an empty build folder, ran ``make signoff``
at eight sign-off cores. It synthesized both levels, built them to GDS
(branch_19_routes and top_37_outline), ran the whole sign-off of the branch
and then the top with ``--record``, built the hand-off views and ran the
project's checks of the routed die. It ended with exit status 0 after
1 hour 51 minutes. ``signoff run --release`` ran on the
same build at both levels, each in an output folder of its own, the
branch's while the top's whole run went on. The faulty inputs of the checks
and ``make macro-map`` ran on the same build afterwards.

The branch's DEF came out byte-identical to that of release_1_1. The top's
DEF differs from top_32_routes only in the TopMetal2 straps and in the
anchor point of the two supply pins, and its netlist is identical. The
straps' new ends lie over the pins of the west and east edges, so the
extraction of 70 port nets gained at most 0.017 fF each (0.4%).

2. Sign-off
===========

Both levels passed the whole runs and the release runs. The first two lines
are the whole runs, the last two the release runs.

.. code-block:: text

   SIGNOFF PASS fde_branch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fde_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS fde_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fde_top: 31 passed; not applicable: frozen, rebuilt, faults

The ``--record`` runs wrote ``runs/signoff.csv`` unchanged, so every
recorded figure equals release_1_1's to the digits kept there. The table
gives the main figures.

=============================== ================ ================ ================ ================
Figure                          Branch, 1.1      Branch, 1.1.1    Top, 1.1         Top, 1.1.1
=============================== ================ ================ ================ ================
Setup slack, slow, max RC       +0.244 ns        +0.244 ns        +0.196 ns        +0.196 ns
Hold slack, fast, min RC        +0.082 ns        +0.082 ns        +0.136 ns        +0.136 ns
Power, typical, workload        8.30 mW          8.30 mW          80.48 mW         80.48 mW
Static drop                     0.04%            0.04%            0.06%            0.06%
=============================== ================ ================ ================ ================

3. The project's checks
=======================

Every check of the routed die passed with release_1_1's figures. The lines
below are their verdicts in the log of ``make signoff``.

.. code-block:: text

   PASS four-state: no control output unknown in 19038 core cycles after reset, 256 bins out
   PASS scan-shift: 38 chains of 7 to 424 flops shift unchanged, and each of the 10309 registers lies on exactly one chain
   streams: 3584 transfers identical in cycle, bin and data, core cycles 6826 to 68768
   PASS utilization: fde_branch starts at 52.0%, fde_branch ends at 53.7%, fde_top starts at 52.0%, fde_top ends at 54.2% (start 52% within 0.5, branch 1.5:1 within 1%)
   PASS gated-share: 93.3% of 10035 core flops behind a clock gate, at least 90%
   PASS check-idle-power: idle standard-cell power 7.580 mW is 11.5% of full load 66.025 mW at typ_1p20V_25C, limit 15%
   PASS flat-timing: no negative slack in 4 corners and modes, worst setup 0.053 ns (slow func), worst hold 0.090 ns (fast func)
   PASS clock-tree: clk_core insertion 2.776 ns (limit 5.1), skew 0.366 ns (limit 0.6) at the slow corner
   PASS clock-slew: 13184 clock-network inputs within the 0.25 ns limit in 6 corners and modes, worst 0.174 ns at clkbuf_11_6__f__00882_/A (slow func)
   PASS check-handoff-sdc: 12 sessions, worst difference 2.72 ps against the 5 ps limit
   PASS antenna: 0 violations of 31 rules

4. Hand-off
===========

``make handoff`` wrote the views of both levels from commit 502cfd1, and
its manifests note no uncommitted change. The table gives the SHA-256 of
each view, to its first 16 digits. Against release_1_1, the branch's
extractions differ in their date line alone, and the top's GDS, abstract,
timing views and extractions changed with its straps.

=================================== ================== ===================================== ==================
Branch view                         SHA-256            Top view                              SHA-256
=================================== ================== ===================================== ==================
``fde_branch.gds``                  3e83476796d512bf   ``fde_top.gds``                       234dd66a623d51ab
``fde_branch.lef``                  2e272455b0f702f6   ``fde_top.lef``                       583881665bbd95e8
``fde_branch.v``                    8723d175fc68a756   ``fde_top.v``                         fa581760212d0976
``fde_branch_slow.lib``             814a8eecbe6cffd6   ``fde_top_slow.lib``                  3bda422886cb4c2d
``fde_branch_typ.lib``              4614264567f92fd6   ``fde_top_typ.lib``                   41fd9f01a1e6184f
``fde_branch_fast.lib``             a6e251993daacba4   ``fde_top_fast.lib``                  dd7c82e6f4d90aa3
``fde_branch_slow.spef``            e4b8c72024effabd   ``fde_top_slow.spef``                 6039c461bb4a868a
``fde_branch_typ.spef``             55c228915a18bf5f   ``fde_top_typ.spef``                  8e20ec145b918267
``fde_branch_fast.spef``            c860b20608393ed1   ``fde_top_fast.spef``                 fedbc7741302a127
``fde_branch.func.sdc``             24b9ac053d4f631c   ``fde_top.func.sdc``                  1baf52cdec8f62f7
``fde_branch.shift.sdc``            74859c124ef4e95f   ``fde_top.shift.sdc``                 297f927fdd83b002
=================================== ================== ===================================== ==================

5. What failed or went unchecked
================================

Nothing of sign-off or of the project's checks failed. On the same build
the faulty inputs of the checks ran afterwards, and ``test-checks-timing``,
``test-checks-sim``, ``test-check-streams``, ``test-handoff-sdc``,
``test-checks-power``, ``test-check-antenna`` and ``test-floorplan-check``
each saw every faulty input fail as expected. ``make macro-map`` then wrote
the replacement map from the routed netlists of this build. Against the
map of the earlier netlists, the repairs had sized the bypass multiplexer
of two reset synchronizers down in the branch and of two up in the top
(``sg13g2_mux2_1`` and ``sg13g2_mux2_2``), and the totals moved by under 1%.
Eleven mutants
survive, as in release 1.1, each with its reason in FDE equalizer:
top-level testbench, section 5.

Two targets of release 1.1 stay missed, as in release_1_1: the idle share
of 11.5% against the aim of 8.0%, and the top's global route, which leaves
22 tracks over the adjusted capacity at its first route against the target
of at most 9 (top_33_draws to top_36_funnels, top_38_reserve).
