.. ===========================================================================
.. release_1_3_4.rst  Release 1.3.4 from a clean checkout of c4ffa1a
.. ===========================================================================

======================================================
Run release_1_3_4: release 1.3.4 from a clean checkout
======================================================

1. Change and run
=================

Release 1.3.4 is commit c4ffa1a. Against release 1.3.3 (commit 443f47f, run
release_1_3_3) it keeps the RTL and carries its two repairs into the
layouts of release 1.3.2 instead of laying both levels out anew
(``runs/top_45_patch.rst``):

* Both levels are built from the base netlists, synthesized from release
  1.3.2's RTL, and the flow rebuilds release 1.3.2's layouts up to its eco
  stage. A base stage saves them.
* A patch stage carries the repairs into the routed databases. The
  branch's early-word registers move to the core reset by metal alone. The
  top's 18 arm registers take the logic that synthesis gives them from the
  present RTL, 193 cells placed beside the sequencer in the room of
  fillers with every other cell fixed, the base's 90 gates of the old test
  go, and a spare multiplexer clears the settle register's data while
  ``arm_pulse`` is high.
* Sign-off holds each patched layout to its base by ``[frozen]``, and
  proves its netlist equal to the netlist synthesized from the present RTL.
* ``check-idle-power`` also holds full load to 2% over release 1.2, and
  ``check-spares`` takes the spares that the patch stage lists.

The RTL, ports, register map, outlines and pins are those of release
1.3.3, and the placement and clock trees those of release 1.3.2.

A fresh clone of c4ffa1a, with an empty build folder, ran ``make signoff``
at eight sign-off cores. It synthesized both levels from the present RTL
and from the base RTL, built them to GDS, ran the whole sign-off of the
branch and then of the top with ``--record``, and then the project's checks
of the routed die. It ended with exit status 0 after 1 hour 24 minutes, the stricter antenna deck the last to finish.
``signoff run --release`` ran on the same build at both levels, each in an
output folder of its own. The faulty inputs of the checks, ``make
pictures`` and ``make macro-map`` ran on the same build afterwards.

2. Sign-off
===========

Both levels passed their whole runs and their release runs. The first two
lines are the whole runs, the last two the release runs.

.. code-block:: text

   SIGNOFF PASS fde_branch: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS fde_top: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS fde_branch: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fde_top: 32 passed; not applicable: rebuilt, faults

The whole runs now judge ``frozen``. Against the base layout of each level,
the branch adds, removes, moves and resizes no cell and reroutes 15 nets;
the top adds 193 cells, removes 90, moves and resizes none, and reroutes
426 nets. Ports, clock trees, pins, pin order and outline are the base's at
both levels, and the branch's base layers as well.

The ``--record`` runs rewrote ``runs/signoff.csv``. The table gives the
figures of releases 1.3.2, 1.3.3 and 1.3.4.

=============================== ============ ============ ============ ============ ============ ============
Figure                          Branch 1.3.2 Branch 1.3.3 Branch 1.3.4 Top, 1.3.2   Top, 1.3.3   Top, 1.3.4
=============================== ============ ============ ============ ============ ============ ============
Setup slack, slow, max RC       +0.290 ns    +0.338 ns    +0.290 ns    +0.165 ns    +0.121 ns    +0.164 ns
Hold slack, fast, min RC        +0.112 ns    +0.111 ns    +0.112 ns    +0.132 ns    +0.061 ns    +0.132 ns
Port registers from their mean  0.052 ns     0.064 ns     0.052 ns     0.208 ns     0.220 ns     0.208 ns
Power, typical, workload        8.65 mW      8.68 mW      8.65 mW      81.53 mW     82.67 mW     81.53 mW
Static drop                     0.03%        0.03%        0.03%        0.06%        0.06%        0.06%
Cell area                       256,235 um2  259,093 um2  256,235 um2  898,436 um2  909,096 um2  899,220 um2
Wire length                     0.880 m      0.866 m      0.880 m      4.944 m      4.980 m      4.950 m
Synthesized cells               15,808       15,941       15,941       48,609       48,537       48,537
=============================== ============ ============ ============ ============ ============ ============

The synthesized cells of release 1.3.4 are those of the present RTL, which
sign-off's ``size`` and ``equiv`` read; the layouts come from the base
netlists, release 1.3.2's. The top's worst setup path at the slow corner is
the read data of ``u_cov3`` into its memory test compare registers, as in
release 1.3.2, at +0.16435 ns against +0.16455 ns, 0.2 ps less. The top's
power at the typical corner is 81.533 mW against 81.529 mW. The mutant
draws are those of release 1.3.3, with the same survivors: the top kills
27 of 30 and 17 of 20, the branch 26 of 30 and 16 of 20.

3. Global route of the top
==========================

The base layout's global route stage is release 1.3.2's: 30 tracks over the
adjusted capacity on 30 gcell edges at its first route and 232 on 231 at its
end, all with free tracks. The top's patch stage routed its changed nets
in an incremental global route that left 1 track over on 1 edge, and
detailed routing ended with no violation.

4. The project's checks
=======================

``make signoff`` ran the project's checks on the same build. The lines
below are their verdicts.

.. code-block:: text

   PASS flat-timing: no negative slack in 4 corners and modes, worst setup 0.138 ns (slow func), worst hold 0.108 ns (fast func), memory test compare setup 0.138 ns, memory test compare hold 1.713 ns
   PASS clock-tree: clk_core insertion 2.901 ns (limit 5.1), skew 0.469 ns (limit 0.6) at the slow corner, 5 latches left out
   PASS clock-slew: 14037 clock-network inputs within the 0.25 ns limit in 6 corners and modes, worst 0.236 ns at clkbuf_0__000902_/A (slow func)
   PASS utilization: fde_branch starts at 51.9%, fde_branch ends at 54.0%, fde_top starts at 52.0%, fde_top ends at 53.9% (start 52% within 0.5, branch 1.5:1 within 1%)
   PASS gated-share: 92.5% of 10560 core flops behind a clock gate, at least 90%, 5 latches left out
   PASS scan-shift: 38 chains of 7 to 444 flops shift unchanged, and each of the 10842 registers lies on exactly one chain
   PASS four-state: no control output unknown in 19038 core cycles after reset, 256 bins out
   PASS check-idle-power: idle standard-cell power 8.062 mW is 12.1% of full load 66.698 mW at typ_1p20V_25C, limit 15%, full-load target 67.117 mW
   streams: 3584 transfers identical in cycle, bin and data, core cycles 6826 to 68768
   PASS spares: fde_branch 448 of 448 in 32 clusters, 0 taken, fde_top 1358 of 1358 in 97 clusters, 1 taken, all others tied and open
   PASS check-handoff-sdc: 12 sessions, worst difference 3.20 ps against the 5 ps limit
   PASS antenna: 0 violations of 31 rules

The clock-tree check counts the memories' 26 BIST clock pins. The table
compares the figures with releases 1.2, 1.3.2 and 1.3.3.

=============================== ================ ================ ================ ================
Figure                          Release 1.2      Release 1.3.2    Release 1.3.3    Release 1.3.4
=============================== ================ ================ ================ ================
Flat setup, slow ``func``       +0.033 ns        +0.138 ns        +0.117 ns        +0.138 ns
Memory test compares, slow      none             +0.138 ns        +0.146 ns        +0.138 ns
Flat hold, fast ``func``        +0.091 ns        +0.108 ns        +0.059 ns        +0.108 ns
Flat setup, slow ``shift``      +1.644 ns        +1.575 ns        +1.692 ns        +1.575 ns
Flat hold, fast ``shift``       +0.098 ns        +0.108 ns        +0.108 ns        +0.108 ns
Core clock insertion, slow      3.169 ns         2.901 ns         2.639 ns         2.901 ns
Core clock skew, slow           0.507 ns         0.469 ns         0.476 ns         0.469 ns
Worst clock-path slew           0.180 ns         0.236 ns         0.193 ns         0.236 ns
Idle standard-cell power        7.240 mW         8.058 mW         8.816 mW         8.062 mW
Full-load standard-cell power   65.801 mW        66.692 mW        67.888 mW        66.698 mW
Idle share                      11.0%            12.1%            13.0%            12.1%
Gated share                     93.3% of 10,035  92.5% of 10,560  92.5% of 10,560  92.5% of 10,560
Scan flops on 38 chains         10,309           10,842           10,842           10,842
Hand-off SDCs, worst            3.18 ps          3.20 ps          2.76 ps          3.20 ps
=============================== ================ ================ ================ ================

The power targets of release 1.3 are at most 2% over release 1.2. Full
load is 1.4% over and meets the target, which ``check-idle-power`` now
holds at 67.117 mW; on release 1.3.3's layout the same check fails at
67.888 mW (``runs/top_45_patch.rst``, step f). Idle power is 11.4% over
release 1.2 and misses its target, as in release 1.3.2, by 0.004 mW more:
the top's ungated core tree draws 1.746 mW idle, and the 103 more cells of
the patch account for the rest. The clock-path slew keeps 14 ps to its
limit, as in release 1.3.2, and misses the aim of 25 ps that release 1.3.3
met. The hand-off check passed at both levels: the branch's ports stay
within 3.20 ps and the top's within 1.62 ps, against 1.59 ps in release
1.3.2, with the reference registers of release 1.3.2 (FDE equalizer:
integration notes, section 4.3).

5. Hand-off
===========

``make handoff`` wrote the views of both levels from commit c4ffa1a. Its
manifests note the uncommitted change that the ``--record`` runs made to
``runs/signoff.csv`` in the clone. The table gives the SHA-256 of each
view, to its first 16 digits. Both abstracts are byte for byte those of
release 1.3.2.

=================================== ================== ===================================== ==================
Branch view                         SHA-256            Top view                              SHA-256
=================================== ================== ===================================== ==================
``fde_branch.gds``                  cdc4ed1c77e7dfce   ``fde_top.gds``                       a83a4033603ea29b
``fde_branch.lef``                  a3962b8599002b50   ``fde_top.lef``                       66e9bcaa4c904ec6
``fde_branch.v``                    61dbac2d82d5c58b   ``fde_top.v``                         7efc10284309ada4
``fde_branch_slow.lib``             5643df309bccd2fa   ``fde_top_slow.lib``                  52b2fdf5ea57fa47
``fde_branch_typ.lib``              a71c847bdaacc7f6   ``fde_top_typ.lib``                   c0513dddb30662da
``fde_branch_fast.lib``             20f518657a8ba071   ``fde_top_fast.lib``                  093ba2b33b4bfe6d
``fde_branch_slow.spef``            74e5714801e743bc   ``fde_top_slow.spef``                 276744b0c5396ae5
``fde_branch_typ.spef``             3e631a90f91dc9dc   ``fde_top_typ.spef``                  29740983c09507e0
``fde_branch_fast.spef``            ee98170c5ef206b9   ``fde_top_fast.spef``                 ccf13d0cb219527e
``fde_branch.func.sdc``             e1465ea888246aae   ``fde_top.func.sdc``                  0e240d6fe0d7e211
``fde_branch.shift.sdc``            6373249ee64d568c   ``fde_top.shift.sdc``                 440f1c3d8e2cd22b
=================================== ================== ===================================== ==================

6. Faulty inputs
================

Each faulty-input test of the project's checks and of the unit benches ran
on the same build, with the times below.

============================== ====== ==========
Target                         Exit   Time (s)
============================== ====== ==========
``test-check-spares``          0      2
``test-checks-timing``         0      30
``test-checks-sim``            0      36
``test-check-streams``         0      3
``test-handoff-sdc``           0      21
``test-checks-power``          0      143
``test-floorplan-check``       0      3
``test-floorplan-check-top``   0      2
``test-check-antenna``         0      5
``test-unit-outq-fault``       0      1
``test-unit-cases-fault``      0      33
``test-unit-mbist-fault``      0      68
``test-unit-branch-fault``     0      1
============================== ====== ==========

Each saw its check fail on every faulty input, the new full-load input of
``test-checks-power`` and the open taken spare of ``test-check-spares``
among them. ``make pictures`` and ``make macro-map`` ran on the same build
afterwards, and the pictures, the replacement map and ``runs/signoff.csv``
come from it.

7. CI
=====

CI (``.ci/run``, which calls ``make ci``) passed on a clean clone of
c4ffa1a in 18.0 minutes with an empty home folder, beside the release
build: 15 steps, among them the equivalence of the stitched branch with
the base RTL and of the synthesized branch with the present RTL. It
passed again on a clean clone of aa8dc9c, this record's commit, in 14.6
minutes.

8. What failed or went unchecked
================================

Release 1.3.4 is signed off at both levels, whole and with ``--release``,
and every project check passes. Its misses are release 1.3.2's: the idle
power target of at most 2% over release 1.2 (11.4% over, 0.004 mW above
release 1.3.2), the aim of 25 ps of margin on the clock-path slew (14 ps),
the global route's overflow (232 tracks at the end of the stage, 30 at its
first route, against 9), and the closure of the flow on each of five
placement draws (five of seven, four of the first five, on release
1.3.2's netlist). Against release 1.3.2 the top's sign-off setup is 0.2 ps
less and its hand-off SDCs 0.03 ps wider. Nothing was left out of the runs
above; the patched arm registers' setup of +0.22 ns comes from the final
stage's timing, which sign-off's slack check covers with the rest of the
top.
