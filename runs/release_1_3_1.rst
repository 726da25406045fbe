.. ===========================================================================
.. release_1_3_1.rst  Release 1.3.1 from a clean checkout of c370527
.. ===========================================================================

======================================================
Run release_1_3_1: release 1.3.1 from a clean checkout
======================================================

1. Change and run
=================

Release 1.3.1 is commit c370527. Against release 1.3 (commit 1c09588,
run release_1_3) it changes the core clock tree stage of both levels
alone: the memories' clock pins, the memory test's gate with its compare
registers, and the memories' BIST clock pins are parts of the tree of their
own, the memories are clocked 0.25 ns ahead of the top's registers and
0.1 ns ahead of the branch's, and the BIST clock pins the same lead ahead of
their compare registers (``runs/top_42_memory_clock.rst``, FDE equalizer on
IHP SG13G2: specification, section 11.1). The RTL (commit 046a693), the
netlists, the ports, the pins and the outlines are those of release 1.3.
The layouts are those of top_42_memory_clock e1 and branch_21_memory_clock:
the databases of the clock tree and global route stages of both levels are
byte for byte those of the run.

A fresh clone of c370527, with an empty build folder, ran ``make signoff``
at eight sign-off cores. It synthesized both levels, built them to GDS,
ran the whole sign-off of the branch and then of the top with ``--record``,
and then the project's checks of the routed die. It ended with exit status
2 after 1 hour 58 minutes, the stricter antenna deck the last to finish,
since ``check-handoff-sdc`` failed (section 4). ``signoff run --release``
ran on the same build at both levels, each in an output folder of its own,
while ``make signoff`` went on. The faulty inputs of the checks, ``make
pictures`` and ``make macro-map`` ran on the same build afterwards.

2. Sign-off
===========

Both levels passed their whole runs and their release runs. The first two
lines are the whole runs, the last two the release runs.

.. code-block:: text

   SIGNOFF PASS fde_branch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fde_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS fde_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fde_top: 31 passed; not applicable: frozen, rebuilt, faults

The ``--record`` runs rewrote ``runs/signoff.csv``. The table gives the
figures of releases 1.2, 1.3 and 1.3.1.

=============================== ============ ============ ============ ============ ============ ============
Figure                          Branch, 1.2  Branch, 1.3  Branch 1.3.1 Top, 1.2     Top, 1.3     Top, 1.3.1
=============================== ============ ============ ============ ============ ============ ============
Setup slack, slow, max RC       +0.244 ns    +0.299 ns    +0.290 ns    +0.083 ns    -0.244 ns    +0.015 ns
Hold slack, fast, min RC        +0.082 ns    +0.101 ns    +0.112 ns    +0.101 ns    +0.119 ns    +0.103 ns
Port registers from their mean  0.046 ns     0.089 ns     0.052 ns     0.213 ns     0.373 ns     0.192 ns
Power, typical, workload        8.30 mW      8.79 mW      8.65 mW      80.26 mW     82.17 mW     81.73 mW
Static drop                     0.04%        0.04%        0.03%        0.06%        0.06%        0.06%
Cell area                       234,780 um2  256,874 um2  256,235 um2  843,865 um2  919,177 um2  904,562 um2
Wire length                     0.752 m      0.883 m      0.880 m      4.499 m      4.970 m      5.011 m
Die area                        999,763 um2  1,035,043    1,035,043    6,650,190    6,932,576    6,932,576
=============================== ============ ============ ============ ============ ============ ============

The die areas of releases 1.3 and 1.3.1 are in um2. The top's worst
setup path at the slow corner is the read data of ``u_cov3`` into its
memory test compare registers, which sign-off times from the memory's
functional clock pin.

3. Global route of the top
==========================

The top's global route stage left 40 tracks over the adjusted capacity on
34 gcell edges at its end, all with free tracks, against 53 in release 1.3,
3 in release 1.2 and the target of at most 9. The edges lie in the outer
memories' pin channels of both stacks. Detailed routing ended with no
violation after the filler cells.

4. The project's checks
=======================

``make signoff`` ran the project's checks on the same build. The lines
below are their verdicts.

.. code-block:: text

   PASS flat-timing: no negative slack in 4 corners and modes, worst setup 0.008 ns (slow func), worst hold 0.104 ns (fast func), memory test compare setup 0.136 ns, memory test compare hold 1.725 ns
   PASS clock-tree: clk_core insertion 3.097 ns (limit 5.1), skew 0.473 ns (limit 0.6) at the slow corner, 5 latches left out
   PASS clock-slew: 13977 clock-network inputs within the 0.25 ns limit in 6 corners and modes, worst 0.165 ns at clkbuf_26_6__f__000902_/A (slow func)
   PASS utilization: fde_branch starts at 51.9%, fde_branch ends at 54.0%, fde_top starts at 52.0%, fde_top ends at 54.1% (start 52% within 0.5, branch 1.5:1 within 1%)
   PASS gated-share: 92.5% of 10560 core flops behind a clock gate, at least 90%, 5 latches left out
   PASS scan-shift: 38 chains of 7 to 444 flops shift unchanged, and each of the 10842 registers lies on exactly one chain
   PASS four-state: no control output unknown in 19038 core cycles after reset, 256 bins out
   PASS check-idle-power: idle standard-cell power 8.193 mW is 12.2% of full load 66.893 mW at typ_1p20V_25C, limit 15%
   streams: 3584 transfers identical in cycle, bin and data, core cycles 6826 to 68768
   PASS spares: fde_branch 448 of 448 in 32 clusters, fde_top 1358 of 1358 in 97 clusters, all tied and open
   FAIL check-handoff-sdc: 880 port slacks differ by more than 5 ps, 0 port checks missing
   PASS antenna: 0 violations of 31 rules

The clock-tree check counts the memories' 26 BIST clock pins. The table
compares the figures with releases 1.2 and 1.3.

=============================== ================ ================ ================
Figure                          Release 1.2      Release 1.3      Release 1.3.1
=============================== ================ ================ ================
Flat setup, slow ``func``       +0.033 ns        -0.285 ns        +0.008 ns
Memory test compares, slow      none             -0.224 ns        +0.136 ns
Flat hold, fast ``func``        +0.091 ns        +0.103 ns        +0.104 ns
Flat setup, slow ``shift``      +1.644 ns        +1.704 ns        +1.365 ns
Flat hold, fast ``shift``       +0.098 ns        +0.126 ns        +0.139 ns
Core clock insertion, slow      3.169 ns         3.538 ns         3.097 ns
Core clock skew, slow           0.507 ns         0.617 ns         0.473 ns
Worst clock-path slew           0.180 ns         0.215 ns         0.165 ns
Idle standard-cell power        7.240 mW         8.628 mW         8.193 mW
Full-load standard-cell power   65.801 mW        67.343 mW        66.893 mW
Idle share                      11.0%            12.8%            12.2%
Gated share                     93.3% of 10,035  92.5% of 10,560  92.5% of 10,560
Scan flops on 38 chains         10,309           10,842           10,842
Hand-off SDCs, worst            3.18 ps          3.46 ps          11.97 ps
=============================== ================ ================ ================

The targets of release 1.3 for power are at most 2% over release 1.2. Full
load is 1.7% over and meets it; idle power is 13.2% over and misses it. By
the check's tables, against release 1.2 the flops that no gate stops draw
0.35 mW more in the idle state, at the top 1.57 mW against 1.40 mW and in
each branch 0.25 mW against 0.20 mW, most of them the memory test
controllers' registers, which the RTL does not gate. The memories' own
clock trees draw 0.36 mW at the top and 0.32 mW over the four branches,
and the trees of the ungated registers 1.86 mW at the top and 1.26 mW over
the branches, against 2.14 mW and 1.23 mW.

The hand-off check failed on the top's ``clk_radio`` ports alone: the
branch's ports stay within 3.20 ps, the top's ``clk_core`` ports within
2.03 ps and its ``clk_reg`` ports within 1.74 ps, and the top's sample and
radio scan ports are up to 11.97 ps off at the typical corner and 11.04 ps
at the fast one. Sign-off's choice among the top's seven ``clk_radio``
registers is ``cap_delay_q[0]`` at the slow corner and ``cap_delay_q[1]``
at the typical and fast ones, 55 ps apart at the slow corner, and the
hand-off's best single register, ``u_radio_reset.release_out`` with
-32.9 ps, leaves 9.9 ps. The seven registers arrive from 3.018 ns to
3.103 ns at the slow corner, where in release 1.3 they arrived within
7 ps of each other and the check passed with 3.46 ps.

5. Hand-off
===========

``make handoff`` wrote the views of both levels from commit c370527. Its
manifests note the uncommitted changes that ``make pictures`` and the
``--record`` runs made in the clone. The table gives the SHA-256 of each
view, to its first 16 digits.

=================================== ================== ===================================== ==================
Branch view                         SHA-256            Top view                              SHA-256
=================================== ================== ===================================== ==================
``fde_branch.gds``                  fcfb4c3500c0f4b0   ``fde_top.gds``                       ad8f0315860dc0a5
``fde_branch.lef``                  a3962b8599002b50   ``fde_top.lef``                       e62bddeeb4537398
``fde_branch.v``                    4fb24d596556c178   ``fde_top.v``                         fbb580e48eed49ac
``fde_branch_slow.lib``             39e23a50f639035a   ``fde_top_slow.lib``                  600c3213c9624a48
``fde_branch_typ.lib``              2d400000f299aae9   ``fde_top_typ.lib``                   6ca5c7bd402ea0e2
``fde_branch_fast.lib``             5a0469aa3c7df8f3   ``fde_top_fast.lib``                  ad792084a4d56b41
``fde_branch_slow.spef``            af43136d187a1c94   ``fde_top_slow.spef``                 b19ff5f533b494ce
``fde_branch_typ.spef``             bfeb644cab87a6cf   ``fde_top_typ.spef``                  a42fc1387ce6095a
``fde_branch_fast.spef``            2192fc6d8bd9fe9b   ``fde_top_fast.spef``                 609f0ad6968a6b75
``fde_branch.func.sdc``             5dbc9e1a91b52977   ``fde_top.func.sdc``                  4a624c11e82faf92
``fde_branch.shift.sdc``            7822daf3b044d6d7   ``fde_top.shift.sdc``                 604dba71dc214511
=================================== ================== ===================================== ==================

The hand-off SDCs take new reference pins, chosen from the new trees
(integration notes, section 4.3).

6. Faulty inputs
================

Each faulty-input test of the project's checks ran on the same build, with
the times below.

============================== ====== ==========
Target                         Exit   Time (s)
============================== ====== ==========
``test-check-spares``          0      3
``test-checks-timing``         0      53
``test-checks-sim``            0      92
``test-check-streams``         0      5
``test-handoff-sdc``           0      33
``test-checks-power``          0      267
``test-floorplan-check``       0      5
``test-floorplan-check-top``   0      3
``test-check-antenna``         0      5
============================== ====== ==========

Each saw its check fail on every faulty input. ``test-checks-power`` ran
beside the others. ``make macro-map`` ran on the same build and rewrote
the replacement map with the routed netlists' checksums; two reset
synchronizers of the top now take ``sg13g2_mux2_1`` for their scan bypass.
CI (``.ci/run``, which calls ``make ci``) passed on a clean clone of
c370527 in 18.4 minutes with an empty home folder, beside the faulty-input
tests.

7. What failed or went unchecked
================================

Release 1.3.1 is signed off at both levels, whole and with ``--release``.
Its misses are the hand-off SDC of the top's ``clk_radio`` (11.97 ps
against 5 ps), the global route's overflow (40 tracks against 9), the idle
power target of at most 2% over release 1.2 (13.2% over), the flat setup
aim of +0.10 ns (+0.008 ns), and the closure of the flow on five placement
seeds (four of five, ``runs/top_42_memory_clock.rst``).

Nothing was left out of the runs above. The flat setup and the
compares were judged on the release's seed alone by ``check-flat-timing``;
the other four seeds of the adopted flow are in top_42_memory_clock, whose
seed 4 did not route and whose seed 5 leaves the compares of ``u_cov3``
0.036 ns short.
