.. ===========================================================================
.. release_1_3_2.rst  Release 1.3.2 from a clean checkout of e462ee9
.. ===========================================================================

======================================================
Run release_1_3_2: release 1.3.2 from a clean checkout
======================================================

1. Change and run
=================

Release 1.3.2 is commit e462ee9. Against release 1.3.1 (commit c370527,
run release_1_3_1) it changes the top's layout alone
(``runs/top_43_radio_bist.rst``, FDE equalizer on IHP SG13G2:
specification, sections 11.1 and 12.3):

* The top's seven ``clk_radio`` registers go to one spot before
  legalization. On the release's draw they hang on six leaves side by side
  and arrive within 7.3 ps of each other at the slow corner.
* The memories' BIST clock pins hang on a twin of the memories' clock tree,
  cell for cell.
* The route stage leaves the router's last violations to the eco stage,
  which fails on any left after its own routing.
* The eco stage times the memory test's compares against the BIST clock,
  with the BIST clock pins' lateness as setup uncertainty, and aims at
  0.10 ns of setup.
* The top takes draw 7 of its global placer.

The RTL (commit 046a693), the netlists, the ports, the pins and the
outlines are those of release 1.3.1, and so is the branch's layout: its
final DEF is byte for byte release 1.3.1's. The top's final DEF is byte for
byte that of top_43_radio_bist e7.

A fresh clone of e462ee9, with an empty build folder, ran ``make signoff``
at eight sign-off cores. It synthesized both levels, built them to GDS,
ran the whole sign-off of the branch and then of the top with ``--record``,
and then the project's checks of the routed die. It ended with exit status
0 after 1 hour 44 minutes, the stricter antenna deck the last to finish.
``signoff run --release`` ran on the same build at both levels, each in an
output folder of its own, while ``make signoff`` went on. The faulty inputs
of the checks, ``make pictures`` and ``make macro-map`` ran on the same
build afterwards.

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
figures of releases 1.2, 1.3.1 and 1.3.2. The branch's figures of release
1.3.2 are those of release 1.3.1, whose layout it keeps.

=============================== ============ ============ ============ ============ ============
Figure                          Branch, 1.2  Branch 1.3.2 Top, 1.2     Top, 1.3.1   Top, 1.3.2
=============================== ============ ============ ============ ============ ============
Setup slack, slow, max RC       +0.244 ns    +0.290 ns    +0.083 ns    +0.015 ns    +0.165 ns
Hold slack, fast, min RC        +0.082 ns    +0.112 ns    +0.101 ns    +0.103 ns    +0.132 ns
Port registers from their mean  0.046 ns     0.052 ns     0.213 ns     0.192 ns     0.208 ns
Power, typical, workload        8.30 mW      8.65 mW      80.26 mW     81.73 mW     81.53 mW
Static drop                     0.04%        0.03%        0.06%        0.06%        0.06%
Cell area                       234,780 um2  256,235 um2  843,865 um2  904,562 um2  898,436 um2
Wire length                     0.752 m      0.880 m      4.499 m      5.011 m      4.944 m
Die area                        999,763 um2  1,035,043    6,650,190    6,932,576    6,932,576
=============================== ============ ============ ============ ============ ============

The die areas of releases 1.3.1 and 1.3.2 are in um2. The top's worst
setup path at the slow corner is the read data of ``u_cov3`` into its
memory test compare registers, which sign-off times from the memory's
functional clock pin. Mutants stay at release 1.3.1's figures: the top
kills 27 of 30 and 17 of 20, the branch 26 of 30 and 16 of 20, with the
same RTL and bench.

3. Global route of the top
==========================

The top's global route stage left 30 tracks over the adjusted capacity on
30 gcell edges at its first route and 232 tracks on 231 edges at its end,
after the repairs on the global routes, all with free tracks, against 40
at the end of the stage in release 1.3.1, 3 in release 1.2 and the target
of at most 9. The tightest area lies beside the pin edge of ``u_cov2`` in
the pin channel of ``u_cov3``. Detailed routing left one TopMetal1 spacing
violation over the edge of ``u_cov2`` after the filler cells, which the
eco stage's routing cleared: the eco stage ended with no violation.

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
   PASS check-idle-power: idle standard-cell power 8.058 mW is 12.1% of full load 66.692 mW at typ_1p20V_25C, limit 15%
   streams: 3584 transfers identical in cycle, bin and data, core cycles 6826 to 68768
   PASS spares: fde_branch 448 of 448 in 32 clusters, fde_top 1358 of 1358 in 97 clusters, all tied and open
   PASS check-handoff-sdc: 12 sessions, worst difference 3.20 ps against the 5 ps limit
   PASS antenna: 0 violations of 31 rules

The clock-tree check counts the memories' 26 BIST clock pins. The table
compares the figures with releases 1.2 and 1.3.1.

=============================== ================ ================ ================
Figure                          Release 1.2      Release 1.3.1    Release 1.3.2
=============================== ================ ================ ================
Flat setup, slow ``func``       +0.033 ns        +0.008 ns        +0.138 ns
Memory test compares, slow      none             +0.136 ns        +0.138 ns
Flat hold, fast ``func``        +0.091 ns        +0.104 ns        +0.108 ns
Flat setup, slow ``shift``      +1.644 ns        +1.365 ns        +1.575 ns
Flat hold, fast ``shift``       +0.098 ns        +0.139 ns        +0.108 ns
Core clock insertion, slow      3.169 ns         3.097 ns         2.901 ns
Core clock skew, slow           0.507 ns         0.473 ns         0.469 ns
Worst clock-path slew           0.180 ns         0.165 ns         0.236 ns
Idle standard-cell power        7.240 mW         8.193 mW         8.058 mW
Full-load standard-cell power   65.801 mW        66.893 mW        66.692 mW
Idle share                      11.0%            12.2%            12.1%
Gated share                     93.3% of 10,035  92.5% of 10,560  92.5% of 10,560
Scan flops on 38 chains         10,309           10,842           10,842
Hand-off SDCs, worst            3.18 ps          11.97 ps         3.20 ps
=============================== ================ ================ ================

The targets of release 1.3 for power are at most 2% over release 1.2. Full
load is 1.4% over and meets it; idle power is 11.3% over and misses it. By
the check's tables the top's tree of the ungated registers draws 1.74 mW
in the idle state, against 1.86 mW in release 1.3.1, and its radio tree
0.12 mW against 0.18 mW. The flops that no gate stops draw 1.58 mW at the
top and 0.25 mW in each branch, against 1.40 mW and 0.20 mW in release
1.2, most of them the memory test controllers' registers, which the RTL
does not gate.

The hand-off check passed at both levels: the branch's ports stay within
3.20 ps, as in release 1.3.1, and the top's within 1.59 ps. The top's seven
``clk_radio`` registers arrive from 3.511 ns to 3.518 ns at the slow
corner, and the hand-off's reference register,
``u_radio_reset.release_meta``, keeps within 0.1 ps of sign-off's choice
at every corner.

The worst clock-path slew, 0.236 ns, is at the input of the first tree
cell behind the memory test's gate, which drives that cell and the chain
ahead of the BIST clock pins' tree. It is within the limit of 0.25 ns but
misses the aim of 25 ps of margin.

5. Hand-off
===========

``make handoff`` wrote the views of both levels from commit e462ee9. Its
manifests note the uncommitted changes that ``make pictures`` and the
``--record`` runs made in the clone. The table gives the SHA-256 of each
view, to its first 16 digits. The branch's views are byte for byte those
of release 1.3.1, but for the date line of its SPEFs.

=================================== ================== ===================================== ==================
Branch view                         SHA-256            Top view                              SHA-256
=================================== ================== ===================================== ==================
``fde_branch.gds``                  fcfb4c3500c0f4b0   ``fde_top.gds``                       d3733d8059b90b24
``fde_branch.lef``                  a3962b8599002b50   ``fde_top.lef``                       66e9bcaa4c904ec6
``fde_branch.v``                    4fb24d596556c178   ``fde_top.v``                         c8ca6bee99717027
``fde_branch_slow.lib``             39e23a50f639035a   ``fde_top_slow.lib``                  1b4943b6f0d76551
``fde_branch_typ.lib``              2d400000f299aae9   ``fde_top_typ.lib``                   2fcf8940e98887bc
``fde_branch_fast.lib``             5a0469aa3c7df8f3   ``fde_top_fast.lib``                  e7b12ca298e62455
``fde_branch_slow.spef``            6a0f34bee2785446   ``fde_top_slow.spef``                 b35dafe4c407821e
``fde_branch_typ.spef``             9cbca4f2af0f0068   ``fde_top_typ.spef``                  8952b2c218c894a1
``fde_branch_fast.spef``            8fa54138e9a46506   ``fde_top_fast.spef``                 c13c7e1cca942e50
``fde_branch.func.sdc``             5dbc9e1a91b52977   ``fde_top.func.sdc``                  5e1025c6763c2115
``fde_branch.shift.sdc``            7822daf3b044d6d7   ``fde_top.shift.sdc``                 ce51ded092d1c904
=================================== ================== ===================================== ==================

The top's hand-off SDCs take new reference pins, chosen from the new trees
(integration notes, section 4.3).

6. Faulty inputs
================

Each faulty-input test of the project's checks ran on the same build, with
the times below.

============================== ====== ==========
Target                         Exit   Time (s)
============================== ====== ==========
``test-check-spares``          0      3
``test-checks-timing``         0      41
``test-checks-sim``            0      58
``test-check-streams``         0      3
``test-handoff-sdc``           0      27
``test-checks-power``          0      215
``test-floorplan-check``       0      4
``test-floorplan-check-top``   0      2
``test-check-antenna``         0      5
============================== ====== ==========

Each saw its check fail on every faulty input. ``test-checks-power`` ran
beside the others. ``make macro-map`` ran on the same build and rewrote
the replacement map with the routed netlists' checksums; the top's
register-port reset synchronizer now takes ``sg13g2_mux2_2`` and two
``sg13g2_sdfrbpq_1`` cells. CI (``.ci/run``, which calls ``make ci``)
passed on a clean clone of e462ee9 in 16.0 minutes with an empty home
folder, beside the release build.

7. The first build of the flow, on draw 1
=========================================

Before release 1.3.2 took draw 7, a clean clone of commit 73b88eb, the
same flow on draw 1 with the route stage stopping on any violation, ran
``make signoff`` and the release runs (top_43_radio_bist, step g). Both
levels passed their whole runs (29 and 30) and their release runs (30 and
31), and every project check passed: the top at +0.150 ns of setup and
+0.127 ns of hold in sign-off, flat +0.142 ns, compares +0.125 ns, skew
0.520 ns, clock-path slew 0.189 ns, hand-off SDCs within 3.20 ps (the top
within 1.15 ps), strict antenna rules clean. Its standard cells drew
67.633 mW at full load, 2.8% over release 1.2 against the target of 2%,
and 8.247 mW idle, so release 1.3.2 does not take it. Its faulty-input
tests were not run.

8. What failed or went unchecked
================================

Release 1.3.2 is signed off at both levels, whole and with ``--release``,
and every project check passes. Its misses are the global route's
overflow (232 tracks at the end of the stage, 30 at its first route,
against 9), the idle power target of at most 2% over release 1.2 (11.3%
over), the aim of 25 ps of margin on the clock-path slew (14 ps), and the
closure of the flow on each of five placement draws (five of seven, four
of the first five, ``runs/top_43_radio_bist.rst``).

Nothing was left out of the runs above. The flat setup and the compares
were judged on the release's draw alone by ``check-flat-timing``; the other
draws are in top_43_radio_bist.
