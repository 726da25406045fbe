.. ===========================================================================
.. release_1_3_3.rst  Release 1.3.3 from a clean checkout of 443f47f
.. ===========================================================================

======================================================
Run release_1_3_3: release 1.3.3 from a clean checkout
======================================================

1. Change and run
=================

Release 1.3.3 is commit 443f47f. Against release 1.3.2 (commit e462ee9, run
release_1_3_2) it repairs two defects of the RTL and lays both levels out
again (``runs/rtl_02_reset_and_arm.rst``, ``runs/top_44_repair.rst``):

* ``fde_osb`` clears its early-word registers on the branch's core reset
  alone, so a radio reset at a block's start leaves the block whole.
* ``fde_seq`` tests an ``ARM`` write against the block index after the
  sequencer's action of its cycle, and takes no action in the cycle after
  an arm request, so an arm with S = n that meets block n's pass-over arms
  block n or sets the arm-late flag.
* Both levels hold the outlines of release 1.3. The outlines and every pin
  of both levels are those of release 1.3.2.
* The top keeps draw 7 of its global placer.

The ports, the register map and the flow's other stages are those of
release 1.3.2. Both levels are synthesized, placed and routed anew.

A fresh clone of 443f47f, with an empty build folder, ran ``make signoff``
at eight sign-off cores. It synthesized both levels, built them to GDS,
ran the whole sign-off of the branch and then of the top with ``--record``,
and then the project's checks of the routed die. It ended with exit status
0 after 1 hour 7 minutes, the stricter antenna deck the last to finish.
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
figures of releases 1.2, 1.3.2 and 1.3.3.

=============================== ============ ============ ============ ============ ============ ============
Figure                          Branch, 1.2  Branch 1.3.2 Branch 1.3.3 Top, 1.2     Top, 1.3.2   Top, 1.3.3
=============================== ============ ============ ============ ============ ============ ============
Setup slack, slow, max RC       +0.244 ns    +0.290 ns    +0.338 ns    +0.083 ns    +0.165 ns    +0.121 ns
Hold slack, fast, min RC        +0.082 ns    +0.112 ns    +0.111 ns    +0.101 ns    +0.132 ns    +0.061 ns
Port registers from their mean  0.046 ns     0.052 ns     0.064 ns     0.213 ns     0.208 ns     0.220 ns
Power, typical, workload        8.30 mW      8.65 mW      8.68 mW      80.26 mW     81.53 mW     82.67 mW
Static drop                     0.04%        0.03%        0.03%        0.06%        0.06%        0.06%
Cell area                       234,780 um2  256,235 um2  259,093 um2  843,865 um2  898,436 um2  909,096 um2
Wire length                     0.752 m      0.880 m      0.866 m      4.499 m      4.944 m      4.980 m
Synthesized cells               15,173       15,808       15,941       46,400       48,609       48,537
=============================== ============ ============ ============ ============ ============ ============

The die areas are those of release 1.3.2, 1,035,043 um2 for the branch and
6,932,576 um2 for the top. The top's worst setup path at the slow corner is
the read data of ``u_cov3`` into its memory test compare registers, which
sign-off times from the memory's functional clock pin, and its worst hold
path at the fast corner is its compare unit's pattern register into the
BIST data pins of ``u_wgt0``. The mutant draws are those of release 1.3.2, with
the same survivors: the top kills 27 of 30 and 17 of 20, the branch 26 of
30 and 16 of 20.

3. Global route of the top
==========================

The top's global route stage left 7 tracks over the adjusted capacity on 7
gcell edges at its first route, within the target of at most 9, and 134
tracks on 134 edges at its end, after the repairs on the global routes, all
with free tracks. Release 1.3.2 left 30 and 232. Detailed routing ended
clean after the eco stage.

4. The project's checks
=======================

``make signoff`` ran the project's checks on the same build. The lines
below are their verdicts.

.. code-block:: text

   PASS flat-timing: no negative slack in 4 corners and modes, worst setup 0.117 ns (slow func), worst hold 0.059 ns (fast func), memory test compare setup 0.146 ns, memory test compare hold 1.710 ns
   PASS clock-tree: clk_core insertion 2.639 ns (limit 5.1), skew 0.476 ns (limit 0.6) at the slow corner, 5 latches left out
   PASS clock-slew: 13860 clock-network inputs within the 0.25 ns limit in 6 corners and modes, worst 0.193 ns at clkbuf_11_4__f__000898_/A (slow func)
   PASS utilization: fde_branch starts at 52.0%, fde_branch ends at 54.3%, fde_top starts at 52.0%, fde_top ends at 54.3% (start 52% within 0.5, branch 1.5:1 within 1%)
   PASS gated-share: 92.5% of 10560 core flops behind a clock gate, at least 90%, 5 latches left out
   PASS scan-shift: 38 chains of 7 to 444 flops shift unchanged, and each of the 10842 registers lies on exactly one chain
   PASS four-state: no control output unknown in 19038 core cycles after reset, 256 bins out
   PASS check-idle-power: idle standard-cell power 8.816 mW is 13.0% of full load 67.888 mW at typ_1p20V_25C, limit 15%
   streams: 3584 transfers identical in cycle, bin and data, core cycles 6826 to 68768
   PASS spares: fde_branch 448 of 448 in 32 clusters, fde_top 1358 of 1358 in 97 clusters, all tied and open
   PASS check-handoff-sdc: 12 sessions, worst difference 2.76 ps against the 5 ps limit
   PASS antenna: 0 violations of 31 rules

The clock-tree check counts the memories' 26 BIST clock pins. The table
compares the figures with releases 1.2 and 1.3.2.

=============================== ================ ================ ================
Figure                          Release 1.2      Release 1.3.2    Release 1.3.3
=============================== ================ ================ ================
Flat setup, slow ``func``       +0.033 ns        +0.138 ns        +0.117 ns
Memory test compares, slow      none             +0.138 ns        +0.146 ns
Flat hold, fast ``func``        +0.091 ns        +0.108 ns        +0.059 ns
Flat setup, slow ``shift``      +1.644 ns        +1.575 ns        +1.692 ns
Flat hold, fast ``shift``       +0.098 ns        +0.108 ns        +0.108 ns
Core clock insertion, slow      3.169 ns         2.901 ns         2.639 ns
Core clock skew, slow           0.507 ns         0.469 ns         0.476 ns
Worst clock-path slew           0.180 ns         0.236 ns         0.193 ns
Idle standard-cell power        7.240 mW         8.058 mW         8.816 mW
Full-load standard-cell power   65.801 mW        66.692 mW        67.888 mW
Idle share                      11.0%            12.1%            13.0%
Gated share                     93.3% of 10,035  92.5% of 10,560  92.5% of 10,560
Scan flops on 38 chains         10,309           10,842           10,842
Hand-off SDCs, worst            3.18 ps          3.20 ps          2.76 ps
=============================== ================ ================ ================

The flat setup aim of +0.10 ns is met, and the clock-path slew keeps 57 ps
to its limit, so its aim of 25 ps of margin is met as well, which release
1.3.2 missed.

The power targets of release 1.3 are at most 2% over release 1.2. Full
load is 3.2% over and misses it, where release 1.3.2 was 1.4% over, and
idle power is 21.8% over, against 11.3% in release 1.3.2. By the check's
tables the whole difference to release 1.3.2 lies in the clock trees. At
full load the top's trees draw 14.12 mW against 13.04 mW and each
branch's 1.86 mW against 1.83 mW, while flops and logic draw within
0.05 mW of release 1.3.2. The top's tree of the ungated registers draws
2.50 mW in the idle state against 1.74 mW. On this draw the tree builder
drove those 507 registers with 36 cells of size 16, where on release
1.3.2's netlist it used one (``runs/top_44_repair.rst``, step c). A
rebuild of commit e462ee9 on this machine gave release 1.3.2's 8.058 mW
and 66.692 mW exactly.

The hand-off check passed at both levels. The branch's ports stay within
2.76 ps and the top's within 2.25 ps. The hand-off SDCs take new reference
pins (FDE equalizer: integration notes, section 4.3).

5. Hand-off
===========

``make handoff`` wrote the views of both levels from commit 443f47f. Its
manifests note the uncommitted change that the ``--record`` runs made to
``runs/signoff.csv`` in the clone. The table gives the SHA-256 of each
view, to its first 16 digits.

=================================== ================== ===================================== ==================
Branch view                         SHA-256            Top view                              SHA-256
=================================== ================== ===================================== ==================
``fde_branch.gds``                  22616951b45c9365   ``fde_top.gds``                       c8503e281aff1946
``fde_branch.lef``                  2c234d0e2f2c84f9   ``fde_top.lef``                       a00acb946a4e1330
``fde_branch.v``                    e112c57ac2542c0a   ``fde_top.v``                         d070d64193bc539b
``fde_branch_slow.lib``             ddafd42d88944a6b   ``fde_top_slow.lib``                  83b91141f07a4fc3
``fde_branch_typ.lib``              c67f6a2cb5d11017   ``fde_top_typ.lib``                   a44527f78b24e2ac
``fde_branch_fast.lib``             3177a13ea951d4a6   ``fde_top_fast.lib``                  87bc9deb563d8d78
``fde_branch_slow.spef``            2320c6a154b74c24   ``fde_top_slow.spef``                 97247bed12ccee7f
``fde_branch_typ.spef``             eb5c2ca8a0535012   ``fde_top_typ.spef``                  e4cd97645411b455
``fde_branch_fast.spef``            903d81117e761e2e   ``fde_top_fast.spef``                 f8b5228f79f6d385
``fde_branch.func.sdc``             36ea1af8901ff0e0   ``fde_top.func.sdc``                  eea758d676411865
``fde_branch.shift.sdc``            66da01b8586cb3c3   ``fde_top.shift.sdc``                 187715a9c4981eca
=================================== ================== ===================================== ==================

The final DEFs of both levels give the outlines and pins of release 1.3.2
(``runs/top_44_repair.rst``, step b).

6. Faulty inputs
================

Each faulty-input test of the project's checks and of the unit benches ran
on the same build, with the times below.

============================== ====== ==========
Target                         Exit   Time (s)
============================== ====== ==========
``test-check-spares``          0      2
``test-checks-timing``         0      35
``test-checks-sim``            0      57
``test-check-streams``         0      3
``test-handoff-sdc``           0      22
``test-checks-power``          0      140
``test-floorplan-check``       0      3
``test-floorplan-check-top``   0      2
``test-check-antenna``         0      5
``test-unit-outq-fault``       0      1
``test-unit-cases-fault``      0      33
``test-unit-mbist-fault``      0      66
``test-unit-branch-fault``     0      1
============================== ====== ==========

Each saw its check or bench fail on every faulty input.
``test-checks-power`` ran beside the others. ``make macro-map`` ran on the
same build and rewrote the replacement map with the netlists' checksums.
CI (``.ci/run``, which calls ``make ci``) passed on a clean clone of
1508a65, the commit of this record, in 14.1 minutes with an empty home
folder, its new step ``unit-branch-fault`` included.

7. What failed or went unchecked
================================

Release 1.3.3 is signed off at both levels, whole and with ``--release``,
and every project check passes. Its misses are the global route's
overflow at the end of the stage (134 tracks against 9, while the first
route meets it with 7), the power targets of at most 2% over release 1.2 (full
load 3.2% over, idle 21.8% over), and the closure of the flow on each of
five placement draws (six of seven, four of the first five,
``runs/top_44_repair.rst``).

Nothing was left out of the runs above. The flat setup and the compares
were judged on the release's draw alone by ``check-flat-timing``; the other
draws are in top_44_repair.
