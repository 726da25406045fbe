.. ===========================================================================
.. release_1_1.rst  Release 1.1 from a clean checkout of 996c8a9
.. ===========================================================================

==================================================
Run release_1_1: release 1.1 from a clean checkout
==================================================

1. Run
======

Release 1.1 is commit 996c8a9. A fresh clone of it, with an empty build
folder, ran ``make signoff`` at eight sign-off cores. It synthesized both
levels, built them to GDS (branch_19_routes and top_32_routes, whose final
DEFs came out byte-identical to those of the trial runs), ran the whole
sign-off of the branch and then the top with ``--record``, built the
hand-off views, and ran the project's checks of the routed die. ``make
signoff`` ended with exit status 0 after about 1 hour 50 minutes. The
``--record`` runs rewrote ``runs/signoff.csv`` with the new figures.

``signoff run --release`` then ran on the same build at both levels, each
in an output folder of its own (``build/signoff-release/<level>``), the
branch's while the top's whole run went on, and the top's after it.

A first clean-checkout run, of commit 0aec2d8, had passed the branch and
failed the top's sign-off on the clock port's fanout (top_29_fanout).

2. Sign-off
===========

Both levels passed the whole runs and the release runs.

.. code-block:: text

   SIGNOFF PASS fde_branch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fde_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS fde_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fde_top: 31 passed; not applicable: frozen, rebuilt, faults

The first two lines are the whole runs, the last two the release runs. The
table gives the main figures of the whole runs against release 1.0's.

=============================== ================ ================ ================ ================
Figure                          Branch, 1.0      Branch, 1.1      Top, 1.0         Top, 1.1
=============================== ================ ================ ================ ================
Setup slack, slow, max RC       +0.492 ns        +0.244 ns        +0.231 ns        +0.196 ns
Hold slack, fast, min RC        +0.077 ns        +0.082 ns        +0.136 ns        +0.136 ns
Scan shift setup, slow          +5.804 ns        +6.008 ns        +1.293 ns        +1.428 ns
Port registers from their mean  0.049 ns         0.046 ns         0.145 ns         0.194 ns
Power, typical, workload        8.48 mW          8.30 mW          80.42 mW         80.48 mW
Static drop                     0.02%            0.04%            0.06%            0.06%
Mutants caught, all / control   28/30, 16/20     28/30, 16/20     27/30, 18/20     27/30, 18/20
Lines and branches covered      99.5%, 96.6%     99.5%, 96.6%     99.8%, 98.5%     99.8%, 98.5%
=============================== ================ ================ ================ ================

3. The project's checks
=======================

Every check of the routed die passed. The lines below are their verdicts in
the log of ``make signoff``.

.. code-block:: text

   PASS four-state: no control output unknown in 19038 core cycles after reset, 256 bins out
   PASS scan-shift: 38 chains of 7 to 424 flops shift unchanged, and each of the 10309 registers lies on exactly one chain
   streams: 3584 transfers identical in cycle, bin and data, core cycles 6826 to 68768
   PASS check-idle-power: idle standard-cell power 7.580 mW is 11.5% of full load 66.025 mW at typ_1p20V_25C, limit 15%
   PASS utilization: fde_branch starts at 52.0%, fde_branch ends at 53.7%, fde_top starts at 52.0%, fde_top ends at 54.2% (start 52% within 0.5, branch 1.5:1 within 1%)
   PASS gated-share: 93.3% of 10035 core flops behind a clock gate, at least 90%
   PASS flat-timing: no negative slack in 4 corners and modes, worst setup 0.053 ns (slow func), worst hold 0.090 ns (fast func)
   PASS clock-tree: clk_core insertion 2.776 ns (limit 5.1), skew 0.366 ns (limit 0.6) at the slow corner
   PASS clock-slew: 13184 clock-network inputs within the 0.25 ns limit in 6 corners and modes, worst 0.174 ns at clkbuf_11_6__f__00882_/A (slow func)
   PASS check-handoff-sdc: 12 sessions, worst difference 2.72 ps against the 5 ps limit
   PASS antenna: 0 violations of 31 rules

The table compares the targets of release 1.1 with both releases.

===================================== ================= ================= ===========
Target of release 1.1                 Release 1.0       Release 1.1       Met
===================================== ================= ================= ===========
Idle share, at most 8.0%              12.1%             11.5%             no
Full load, at most 67.84 mW           65.87 mW          66.03 mW          yes
Core clock skew, at most 0.6 ns       0.362 ns          0.366 ns          yes
Core insertion, at most 5.1 ns        3.136 ns          2.776 ns          yes
Clock slew, at most 0.225 ns          0.238 ns          0.174 ns          yes
Core flops behind gates, 90%          93.3%             93.3%             yes
Flat setup and hold not negative      +0.143, +0.081    +0.053, +0.090    yes
Scan chains shifting                  38                38                yes
Streams identical to sky130           3,584             3,584             yes
Hand-off SDCs within 5 ps             3.33 ps           2.72 ps           yes
Top overflow, at most 9 tracks        9                 22                no
===================================== ================= ================= ===========

4. Hand-off
===========

``make handoff`` wrote the views of both levels from commit 996c8a9. Its
manifests note one uncommitted change, ``runs/signoff.csv``, which the
``--record`` runs had rewritten before the views were gathered. The table
gives the SHA-256 of each view, to its first 16 digits, as its manifest
lists it.

=================================== ================== ===================================== ==================
Branch view                         SHA-256            Top view                              SHA-256
=================================== ================== ===================================== ==================
``fde_branch.gds``                  3e83476796d512bf   ``fde_top.gds``                       c5612f996c1900cf
``fde_branch.lef``                  2e272455b0f702f6   ``fde_top.lef``                       922aa604acc9990a
``fde_branch.v``                    8723d175fc68a756   ``fde_top.v``                         fa581760212d0976
``fde_branch_slow.lib``             814a8eecbe6cffd6   ``fde_top_slow.lib``                  088d6b12fee34a97
``fde_branch_typ.lib``              4614264567f92fd6   ``fde_top_typ.lib``                   386c02f1bccaafbd
``fde_branch_fast.lib``             a6e251993daacba4   ``fde_top_fast.lib``                  9ec567bdeed1fb03
``fde_branch_slow.spef``            f7082e87c40ca079   ``fde_top_slow.spef``                 2e6febf1022925a1
``fde_branch_typ.spef``             9522fd71d7eeaf05   ``fde_top_typ.spef``                  206e7c8c0b9fcf83
``fde_branch_fast.spef``            34aba43ec7195a21   ``fde_top_fast.spef``                 1f12410fc2410424
``fde_branch.func.sdc``             24b9ac053d4f631c   ``fde_top.func.sdc``                  1baf52cdec8f62f7
``fde_branch.shift.sdc``            74859c124ef4e95f   ``fde_top.shift.sdc``                 297f927fdd83b002
=================================== ================== ===================================== ==================

5. What failed or went unchecked
================================

Nothing of sign-off or of the project's checks failed. Two targets of the
release are missed and stay open, each written down in FDE equalizer:
integration notes, section 11:

- The idle share is 11.5% against the aim of 8.0%. Three attempts are
  recorded, top_25_behind to top_27_leaves, at best 10.6%.
- The top's global route leaves 22 tracks over the adjusted capacity,
  against the target of at most 9. Detailed routing ends with no violation.

On the same build the faulty inputs of the checks ran afterwards.
``test-checks-sim``, ``test-check-streams``, ``test-handoff-sdc``,
``test-checks-power`` and ``test-check-antenna`` saw every faulty input
fail as expected. ``test-checks-power`` passes again: with ``scan_en`` held
high its window is valid on these netlists, and the check reads 86.9% of
full load. ``test-checks-timing`` first stopped at its bypassed-gate input,
since the balancing chain behind the gate is held against edits (ODB-0370).
The faulty input now releases the chain's cells before it rewires them, and
the test then passed in 42 s, every input failing its check.
``test-floorplan-check``, with its new faulty input of a moved clock gate,
ran on the trial layouts of top_28_middle and failed every input as
expected. ``make macro-map``
was not run. Eleven mutants survive, as in release 1.0, each with its
reason in FDE equalizer: top-level testbench, section 5.
