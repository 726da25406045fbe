.. ===========================================================================
.. release_1_0.rst  Release 1.0 from a clean checkout of 3d2f07b
.. ===========================================================================

==================================================
Run release_1_0: release 1.0 from a clean checkout
==================================================

1. Run
======

Release 1.0 is commit 3d2f07b. A fresh clone of it, with an empty build
folder, ran ``make signoff`` at eight sign-off cores and three checks at a
time. It synthesized both levels, built them to GDS (branch_12_corners and
top_23_eco, whose final DEFs came out byte-identical to those of
signoff_01_clean and of the working build), ran the whole sign-off of the
branch and then the top with ``--record``, built the hand-off views, and ran
the project's checks of the routed die. ``make signoff`` ended with exit
status 0 after 2 hours (1:59:57). The ``--record`` runs left
``runs/signoff.csv`` unchanged, since every figure equals that of
signoff_01_clean.

``signoff run --release`` then ran on the same build at both levels, each in
an output folder of its own (``build/signoff-release/<level>``), so that the
own checks could read the whole runs' extraction meanwhile. The branch's
release run took 14 minutes on four cores, and the top's 23 minutes on
eight, after the top's whole run had passed.

2. Sign-off
===========

Both levels passed the whole runs and the release runs. The whole runs
include the kit's extra DRC rules (55 minutes at the top); a release of over
10,000 cells leaves them out, as the sign-off command notes. Nothing is on
the pending list.

.. code-block:: text

   SIGNOFF PASS fde_branch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fde_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS fde_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fde_top: 31 passed; not applicable: frozen, rebuilt, faults

The first two lines are the whole runs, the last two the release runs. The
table gives the main figures of the runs, the same in both.

=============================== ================ ================
Figure                          ``fde_branch``   ``fde_top``
=============================== ================ ================
Setup slack, slow, max RC       +0.492 ns        +0.231 ns
Hold slack, fast, min RC        +0.077 ns        +0.136 ns
Scan shift setup, slow          +5.804 ns        +1.293 ns
Die area                        999,763 um2      6,650,190 um2
Synthesized cells               15,173           46,400
Power, typical, workload        8.48 mW          80.42 mW
Static drop                     0.02%            0.06%
Mutants caught, all / control   28/30, 16/20     27/30, 18/20
Lines and branches covered      99.5%, 96.6%     99.8%, 98.5%
=============================== ================ ================

3. The project's checks
=======================

Every check of the routed die passed. The lines below are their verdicts in
the log of ``make signoff``.

.. code-block:: text

   PASS four-state: no control output unknown in 19038 core cycles after reset, 256 bins out
   PASS scan-shift: 38 chains of 7 to 424 flops shift unchanged, and each of the 10309 registers lies on exactly one chain
   streams: 3584 transfers identical in cycle, bin and data, core cycles 6826 to 68768
   PASS check-idle-power: idle standard-cell power 7.989 mW is 12.1% of full load 65.866 mW at typ_1p20V_25C, limit 15%
   PASS utilization: fde_branch starts at 52.0%, fde_branch ends at 53.9%, fde_top starts at 52.0%, fde_top ends at 54.4% (start 52% within 0.5, branch 1.5:1 within 1%)
   PASS gated-share: 93.3% of 10035 core flops behind a clock gate, at least 90%
   PASS flat-timing: no negative slack in 4 corners and modes, worst setup 0.143 ns (slow func), worst hold 0.081 ns (fast func)
   PASS clock-tree: clk_core insertion 3.136 ns (limit 5.1), skew 0.362 ns (limit 0.6) at the slow corner
   PASS clock-slew: 13331 clock-network inputs within the 0.25 ns limit in 6 corners and modes, worst 0.238 ns at clkbuf_28_4__f_clk_core/A (slow func)
   PASS check-handoff-sdc: 12 sessions, worst difference 3.33 ps against the 5 ps limit
   PASS antenna: 0 violations of 31 rules

On the same build the faulty inputs of the checks ran afterwards.
``test-checks-timing``, ``test-checks-sim``, ``test-check-streams``,
``test-handoff-sdc`` and ``test-check-antenna`` saw every faulty input fail
as expected. ``test-checks-power`` stopped at its first input, as listed in
FDE equalizer: idle power of the die, section 6. With ``scan_en`` held high the bench
counts 2 errors, and the run gives no valid window, so no power is judged.
A first attempt of ``test-checks-timing`` had stopped at once, since it had
been started beside the other tests in the same folder and two of them
rewrote a synthesis stamp together. Alone it passed in 40 s.

``make macro-map`` on the release netlists wrote the replacement map again,
equal to the committed one.

4. Hand-off
===========

``make handoff`` wrote the views of both levels from commit 3d2f07b with no
uncommitted change. The reference pins and offsets of the hand-off SDCs are
those of FDE equalizer: integration notes, section 4.3. The table gives the
SHA-256 of each view, to its first 16 digits, as its manifest lists it.

=================================== ================== ===================================== ==================
Branch view                         SHA-256            Top view                              SHA-256
=================================== ================== ===================================== ==================
``fde_branch.gds``                  8314e181d88fcec9   ``fde_top.gds``                       ba9cb41f3b7b8dd1
``fde_branch.lef``                  9f5085df1bb0dd1a   ``fde_top.lef``                       a15d53dc14db50a3
``fde_branch.v``                    371cc7f752384e1d   ``fde_top.v``                         0d81f25552974dd3
``fde_branch_slow.lib``             88b830ac662a7be9   ``fde_top_slow.lib``                  b87367551481a13e
``fde_branch_typ.lib``              4ef974095e31a926   ``fde_top_typ.lib``                   9ff700337ebd3d72
``fde_branch_fast.lib``             6ff8e39311624668   ``fde_top_fast.lib``                  bfc53a4062410b3c
``fde_branch_slow.spef``            b6cd142e4f4e0a8b   ``fde_top_slow.spef``                 aca1a8de2b1271bf
``fde_branch_typ.spef``             f6f63ad36a2fd94c   ``fde_top_typ.spef``                  bad1bf8b5189cfde
``fde_branch_fast.spef``            811656f3ff0e5b0a   ``fde_top_fast.spef``                 939b89dc1440326f
``fde_branch.func.sdc``             fa895ec26b855c43   ``fde_top.func.sdc``                  0bdd90dfe8002850
``fde_branch.shift.sdc``            f1cde913f2b8a21c   ``fde_top.shift.sdc``                 5f2ee9c5e6937012
=================================== ================== ===================================== ==================

5. What failed or went unchecked
================================

Nothing of sign-off or of the project's checks failed. These items stay
open, each written down in FDE equalizer: integration notes, section 11:

- The top's global route leaves 9 tracks over the adjusted capacity on 9
  gcell edges, all with free tracks. Detailed routing ends with no
  violation. Ten attempts are recorded, top_11_mouths to top_20_columns.
- The faulty input of the idle-power check with ``scan_en`` held high gives
  no valid window, so ``test-checks-power`` stops before it judges power.
- Eleven mutants survive, six at the branch and five at the top, each with
  its reason in FDE equalizer: top-level testbench, section 5.
- The worst clock-network slew lies 12 ps under its limit.

The release runs of the top note that the crossing entries of the raw core
reset, ``scan_en`` and the core reset synchronizer's output stand with
their written reasons and were not verified by the crossing check. The
memories' insides are the kit's and were not checked by DRC or LVS.
