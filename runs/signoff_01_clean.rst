.. ===========================================================================
.. signoff_01_clean.rst  make signoff from a clean checkout of 62ac681
.. ===========================================================================

=====================================================
Run signoff_01_clean: make signoff from a clean clone
=====================================================

1. Run
======

A fresh clone of commit 62ac681 with an empty build folder ran ``make
signoff`` at eight sign-off cores and three checks at a time. It synthesized
both levels, built them to GDS (branch_12_corners and top_23_eco, whose
final DEFs came out byte-identical to those of the working build), wrote the
hand-off views, ran the whole sign-off of the branch and then the top with
``--record``, and then the project's checks of the routed die. The run
took about two and a half hours, most of it in the top's DRC (51 minutes)
and the strict antenna deck.

2. Sign-off
===========

Both levels passed. The lock check had no copy of the locked limits to
compare in the clone's folder and stood not applicable; CI compares them.

.. code-block:: text

   SIGNOFF PASS fde_branch: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fde_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The table gives the main figures that both runs recorded in
``runs/signoff.csv``.

=============================== ================ ================
Figure                          ``fde_branch``   ``fde_top``
=============================== ================ ================
Setup slack, slow, max RC       +0.492 ns        +0.231 ns
Hold slack, fast, min RC        +0.077 ns        +0.136 ns
Die area                        999,763 um2      6,650,190 um2
Synthesized cells               15,173           46,400
Power, typical, workload        8.48 mW          80.42 mW
Static drop                     0.02%            0.06%
Mutants caught, all / control   28/30, 16/20     27/30, 18/20
Lines and branches covered      99.5%, 96.6%     99.8%, 98.5%
=============================== ================ ================

3. The project's checks
=======================

.. code-block:: text

   PASS four-state: no control output unknown in 19038 core cycles after reset, 256 bins out
   PASS scan-shift: 38 chains of 7 to 424 flops shift unchanged, and each of the 10309 registers lies on exactly one chain
   PASS utilization: fde_branch starts at 52.0%, fde_branch ends at 53.9%, fde_top starts at 52.0%, fde_top ends at 54.4%
   PASS gated-share: 93.3% of 10035 core flops behind a clock gate, at least 90%
   PASS flat-timing: no negative slack in 4 corners and modes, worst setup 0.143 ns (slow func), worst hold 0.081 ns (fast func)
   PASS clock-tree: clk_core insertion 3.136 ns (limit 5.1), skew 0.362 ns (limit 0.6) at the slow corner
   PASS clock-slew: 13331 clock-network inputs within the 0.25 ns limit in 6 corners and modes, worst 0.238 ns at clkbuf_28_4__f_clk_core/A (slow func)
   PASS check-idle-power: idle standard-cell power 7.989 mW is 12.1% of full load 65.866 mW at typ_1p20V_25C, limit 15%
   streams: 3584 transfers identical in cycle, bin and data, core cycles 6826 to 68768
   FAIL check-handoff-sdc: 114 port slacks differ by more than 5 ps, 0 port checks missing
   PASS antenna: 0 violations of 31 rules

4. What failed
==============

``check-handoff-sdc`` failed at the branch's typical corner, by 8.7 ps of
setup and 7.9 ps of hold on every port of ``clk_radio``:

.. code-block:: text

   fde_branch  func   typ       240    480     -8.70  smp_data[12] (max)
   fde_branch func typ smp_data[0] max: slack 14.632454 against 14.641150 (-8.7 ps)

The hand-off had chosen its reference pins on the project's extraction,
which carries 1.4% more capacitance than sign-off's over the top's nets and
differs by a few percent on single clock nets. At the branch's typical
corner that made sign-off's helper choose another ``clk_radio`` register, 8.7
ps away. From commit c0eea93 on, the hand-off takes sign-off's extraction
of each corner, for the SPEFs that it carries and for its reference pins,
and ``make signoff`` builds it after the sign-off runs. On the same build, ``make handoff
check-handoff-sdc`` at that commit still failed, now at the slow corner by
9.7 ps: the hand-off's single pin, chosen over all corners in one session,
lay 4.8 ps from the branch's ``clk_radio`` mean, and sign-off's helper, in a
session of one corner, chose a register on the other side of it. From
commit ed88866 on, the hand-off times each corner in a session of its own
and takes the register nearest the helper's pin at every corner. That
clears the top (within 2.1 ps) and the branch's ``clk_core`` (0.6 ps), but
no register of the branch's 51 on ``clk_radio`` lies within 5 ps of the
helper's pin at all three corners: the helper takes
``u_osb.capture_data[18]`` at slow and ``u_osb.radio_count_gray[6]`` at typ
and fast, 8.3 ps apart at typ, and the check fails by 8.7 ps there.
``test-handoff-sdc`` fails on both faulty inputs as it should.

So this run is not the clean-checkout pass that every own check must give:
all checks but ``check-handoff-sdc`` passed, and the hand-off's reference
for the branch's ``clk_radio`` budgets stays open.
