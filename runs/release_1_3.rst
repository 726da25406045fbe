.. ===========================================================================
.. release_1_3.rst  Release 1.3 from a clean checkout of 1c09588
.. ===========================================================================

==================================================
Run release_1_3: release 1.3 from a clean checkout
==================================================

1. Change and run
=================

Release 1.3 is commit 1c09588. Against release 1.2 (commit db3860b) it
adds the memory self-test of all 18 memories, started through the register
port, spare cells in both levels and a revision field in ``ID`` that metal
alone can set (``runs/rtl_01_memory_test.rst``, FDE equalizer on IHP SG13G2:
specification, sections 12 and 13). The RTL, the branch's ports, both
outlines and both layouts change. The top's layout flow is that of release
1.2 with the memory test's clock gate in the tree of the ungated registers
and memories (``runs/top_41_memory_test.rst``).

A fresh clone of 1c09588, with an empty build folder, ran ``make signoff``
at eight sign-off cores. It synthesized both levels, built them to GDS,
ran the whole sign-off of the branch and then of the top with ``--record``,
and ended with exit status 2 after 1 hour 28 minutes, since the top's
sign-off failed. The project's checks of the routed die, which ``make
signoff`` runs after the two levels, therefore did not run there, and ran
afterwards on the same build with ``make -k own-checks``. ``signoff run
--release`` ran on the same build at both levels, each in an output folder
of its own, while ``make signoff`` went on. The faulty inputs of the checks
and ``make macro-map`` ran on the same build afterwards.

The branch's layout is not that of branch_20_memory_test. The branch's
crossing of the test window into ``clk_radio`` gained its exception in
1c09588, after that run, so its repairs and its timing views changed, and
with them the top's clock tree, whose aim the branches' pins set.

2. Sign-off
===========

The branch passed its whole run and its release run. The top failed both,
on setup at the slow corner alone. The first two lines are the whole runs,
the last two the release runs.

.. code-block:: text

   SIGNOFF PASS fde_branch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL fde_top (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS fde_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL fde_top (not signed off): 30 passed; failed: slack; not applicable: frozen, rebuilt, faults

The top's failing item:

.. code-block:: text

   FAIL  slack        44 of 45 items passed, 340 s
           fail setup/func/slow_1p08V_125C: -0.24414 ns (at least 0), u_cov3.u_macro/A_DOUT[4] to u_covacc.cov_q[196]$_DFFE_PP0P_/D; 29 of 12206 endpoints miss, by 1.702 ns in all

The 29 endpoints are the read data of ``u_cov3`` into the covariance
accumulator and the smoother. The flow's final report gives the worst path
at -0.285 ns. The memory launches at 3.496 ns on the tree of the ungated
registers and memories, and the accumulator's register captures at
2.781 ns, 0.72 ns apart, against 0.52 ns on ``u_cov3`` in release 1.2
(top_40_pairs). The read data then take 0.78 ns through eight inverters
from the lower stack to the accumulator.

.. code-block:: text

                            3.496    3.496   clock network delay (propagated)
     1    0.024    0.119    5.488    8.984 ^ u_cov3.u_macro/A_DOUT[4] (RM_IHPSG13_1P_256x64_c2_bm_bist)
                                     9.763   data arrival time
                            2.781   10.015   clock network delay (propagated)
                                    -0.285   slack (VIOLATED)

The same flow closed at +0.029 ns to +0.048 ns on five placement seeds
with the branch of branch_20_memory_test (top_41_memory_test). With the
release's branch, seeds 2 and 4 missed too, by 0.080 ns and 0.166 ns in the
flow's final reports. The margin of the covariance memories' read paths
thus rests on the clock's balance between the parts of the tree, which the
branches' timing views move. The miss stands in ``signoff/pending``.

The ``--record`` runs rewrote ``runs/signoff.csv``. The table gives the
figures of release 1.2 and of this release.

=============================== ================ ================ ================ ================
Figure                          Branch, 1.2      Branch, 1.3      Top, 1.2         Top, 1.3
=============================== ================ ================ ================ ================
Setup slack, slow, max RC       +0.244 ns        +0.299 ns        +0.083 ns        -0.244 ns
Hold slack, fast, min RC        +0.082 ns        +0.101 ns        +0.101 ns        +0.119 ns
Port registers from their mean  0.046 ns         0.089 ns         0.213 ns         0.373 ns
Power, typical, workload        8.30 mW          8.79 mW          80.26 mW         82.17 mW
Static drop                     0.04%            0.04%            0.06%            0.06%
Cell area                       234,780 um2      256,874 um2      843,865 um2      919,177 um2
Wire length                     0.752 m          0.883 m          4.499 m          4.970 m
Die area                        999,763 um2      1,035,043 um2    6,650,190 um2    6,932,576 um2
=============================== ================ ================ ================ ================

3. Global route of the top
==========================

The top's global route stage left 59 tracks over the adjusted capacity on
53 gcell edges at the end of its first route and 53 at its end, all with
free tracks, against 3 and 3 in release 1.2 and the target of at most 9.
Detailed routing ended with no violation after the filler cells.

4. The project's checks
=======================

``make -k own-checks`` ran the project's checks on the same build. The
lines below are their verdicts. The idle-power check failed at first on the
spare cells' open outputs, which have no parasitics, and its judgement ran
again with the check of commit be82793, which allows them, on the same
simulation results.

.. code-block:: text

   FAIL flat-timing: negative slack, setup -0.285 ns at 57 endpoints (slow func); memory test compare setup -0.224 ns at u_cov0.u_macro (slow func)
   FAIL clock-tree: clk_core skew 0.617 ns over 0.6, from u_pilq.entry_q[4][8]$_DFFE_PP0P_/CLK to u_wgt0_test.mismatch_q[10]$_DFF_PP0_/CLK
   PASS clock-slew: 14298 clock-network inputs within the 0.25 ns limit in 6 corners and modes, worst 0.215 ns at clkbuf_14_1_0_clk_core/A (slow func)
   PASS utilization: fde_branch starts at 51.9%, fde_branch ends at 54.1%, fde_top starts at 52.0%, fde_top ends at 54.6% (start 52% within 0.5, branch 1.5:1 within 1%)
   PASS gated-share: 92.5% of 10560 core flops behind a clock gate, at least 90%, 5 latches left out
   PASS scan-shift: 38 chains of 7 to 444 flops shift unchanged, and each of the 10842 registers lies on exactly one chain
   PASS four-state: no control output unknown in 19038 core cycles after reset, 256 bins out
   FAIL check-idle-power: idle: 2704 drivers without parasitics outside the memories, first spare_0_ao21/Y
   PASS check-idle-power: idle standard-cell power 8.628 mW is 12.8% of full load 67.343 mW at typ_1p20V_25C, limit 15%
   streams: 3584 transfers identical in cycle, bin and data, core cycles 6826 to 68768
   PASS check-handoff-sdc: 12 sessions, worst difference 3.46 ps against the 5 ps limit

The table compares the figures with release 1.2 (release_1_2).

=============================== ==================== ====================
Figure                          Release 1.2          Release 1.3
=============================== ==================== ====================
Flat setup, slow ``func``       +0.033 ns            -0.285 ns
Flat hold, fast ``func``        +0.091 ns            +0.103 ns
Flat setup, slow ``shift``      +1.644 ns            +1.704 ns
Flat hold, fast ``shift``       +0.098 ns            +0.126 ns
Core clock insertion, slow      3.169 ns             3.538 ns
Core clock skew, slow           0.507 ns             0.617 ns
Worst clock-path slew           0.180 ns             0.215 ns
Idle standard-cell power        7.240 mW             8.628 mW
Full-load standard-cell power   65.801 mW            67.343 mW
Idle share                      11.0%                12.8%
Gated share                     93.3% of 10,035      92.5% of 10,560
Scan flops on 38 chains         10,309               10,842
=============================== ==================== ====================

The targets of release 1.3 for power are at most 2% over release 1.2. Idle
power is 19.2% over and full load 2.3% over. By the check's table of clock
tree power, the four branches' ungated core trees draw 2.12 mW in the idle
state, where they drew 1.23 mW, and the top's 2.30 mW and its branch feed
0.45 mW. The memory test's clock gate and its compare registers joined
those trees, which now also reach the memories' BIST clock pins. The core
clock's latest pin is a compare register of ``u_wgt0``, behind that gate,
3.538 ns after the port.


5. Hand-off
===========

``make handoff`` wrote the views of both levels from commit 1c09588, as the
hand-off check asked for them. Its manifests note uncommitted changes, the
pictures and ``runs/signoff.csv``, which ``make pictures`` and the
``--record`` runs had rewritten in the clone. The top's views rest on a
layout that is not signed off. The table gives the SHA-256 of each view, to
its first 16 digits.

=================================== ================== ===================================== ==================
Branch view                         SHA-256            Top view                              SHA-256
=================================== ================== ===================================== ==================
``fde_branch.gds``                  1a88d7b51a4f69c3   ``fde_top.gds``                       4e0cd680c12ac302
``fde_branch.lef``                  323bab386621952f   ``fde_top.lef``                       c823157ac77ad662
``fde_branch.v``                    8611c2fb0696e9eb   ``fde_top.v``                         56db131ff54eb16f
``fde_branch_slow.lib``             ef3ebee4db57135c   ``fde_top_slow.lib``                  741e55f15a5e5013
``fde_branch_typ.lib``              ecd8181c444543a4   ``fde_top_typ.lib``                   367aa49f6488da9c
``fde_branch_fast.lib``             54c2604f2e37bd2a   ``fde_top_fast.lib``                  696f05eb8fc35be4
``fde_branch_slow.spef``            311f004236411258   ``fde_top_slow.spef``                 469c11b65a8b2fc5
``fde_branch_typ.spef``             3d9edd601130bece   ``fde_top_typ.spef``                  3d462729078d3b18
``fde_branch_fast.spef``            4a96ab2331a6ebb6   ``fde_top_fast.spef``                 775f25af1d9675b6
``fde_branch.func.sdc``             6c5c4cf836986b72   ``fde_top.func.sdc``                  0ebe32859355482c
``fde_branch.shift.sdc``            e7e67b0fee772f62   ``fde_top.shift.sdc``                 a7898a7fbc5914d4
=================================== ================== ===================================== ==================

The hand-off SDCs take new reference pins, chosen from the new trees:
``u_fft.bin_data_q[23]$_DFFE_PP0P_/CLK`` with -8.5 ps and
``u_osb.capture_data[7]$_DFFE_PP0P_/CLK`` with -12.4 ps in the branch, and
``u_solver.g_lane[0].u_lane.y_im_q[0][16]$_DFFE_PP0P_/CLK`` with +7.9 ps,
``cap_delay_q[3]$_DFF_PP0_/CLK`` with -0.1 ps and
``u_regs.rdata_q[23]$_DFFE_PP0P_/CLK`` with +0.1 ps at the top.

6. Faulty inputs
================

Each faulty-input test of the project's checks ran on the same build and
saw its check fail on every faulty input, with the times below. Since the
flat timing and clock-tree checks fail on this build already, their faulty
inputs show the checks' own messages but prove less than on a passing
build.

============================== ====== ==========
Target                         Exit   Time (s)
============================== ====== ==========
``test-check-spares``          0      7
``test-checks-timing``         0      59
``test-checks-sim``            0      66
``test-check-streams``         0      79
``test-handoff-sdc``           0      167
``test-checks-power``          0      1,075
``test-floorplan-check``       0      5
``test-floorplan-check-top``   0      2
``test-check-antenna``         0      6
============================== ====== ==========

``test-check-spares`` removed a spare, connected an output, untied an
input and moved a spare out of its cluster, and the check failed on each.
``make macro-map`` ran on the same build with the generator of commit
cc478b2 and wrote the replacement map with the memory test path's rows.

7. What failed or went unchecked
================================

Release 1.3 is not signed off at the top. Its misses are the top's setup
at the slow corner (-0.244 ns in sign-off, -0.285 ns flat), the core
clock's skew (0.617 ns against 0.6 ns), the global route's overflow (53
tracks against 9), the power targets of at most 2% over release 1.2 (idle
+19.2%, full load +2.3%) and the flat setup aim of +0.10 ns. They share one
cause: the memories' clock pins and, since this release, the memory test's
gate and compare registers stand at the late end of the tree of the ungated
registers and memories, while the registers that take the memories' read
data sit in the gated parts. The top's release run failed on the same
item as its whole run. Clocking the memories and the compare registers as
a part of their own, early, is the next step, judged over several
placement seeds.

The idle-power figures come from the check of commit be82793, run on this
build's simulation results, and not from ``make signoff`` of 1c09588,
whose check stopped on the spare cells' open outputs.

``check-antenna-strict``, the stricter antenna deck on the top's GDS, was
still running after 38 minutes when this record was written, and its
verdict is not part of it. Sign-off's own antenna check and DRC passed at
both levels. The clock-tree check of this record counts the register and
memory clock pins that the timer lists. The check of commit 3092950 also
counts the memories' 26 BIST clock pins, and was not run on this build.
