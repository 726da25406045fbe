.. ===========================================================================
.. top_05_repair.rst  Setup repair in the detailed placement stage
.. ===========================================================================

===============================================
Run top_05_repair: setup repair at placement
===============================================

1. Result before
================

The detailed placement stage repaired slew, load and fanout and legalized,
without timing repair. Placed setup of the top then depended on the seed of
global placement far more than on the floorplan. The table gives the worst
setup slack after detailed placement for the seeds tried, on the netlist of
top_03_chains.

================================== ========= ========= =========
Floorplan                          Seed 1    Seed 2    Seed 3
================================== ========= ========= =========
Channel blockages, queue region    -0.175    -0.045    -0.147
Channel blockages alone            +0.129    -0.846    \-
================================== ========= ========= =========

2. Cause
========

Each miss ended in a weak gate or buffer driving a long wire, such as the
solver lane's accumulator input in the worst run:

.. code-block:: text

     1    0.084    1.075    0.877    7.237 ^ _088055_/Y (sg13g2_nor2_1)
                   1.077    0.044    7.281 ^ u_solver.g_lane[0].u_lane.acc_im_q[50]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_2)
                                    -0.846   slack (VIOLATED)

Timing-driven global placement sizes and buffers for the paths it sees at
that point, and the design repair after it fixes only slew, load and fanout.
A few such nets remain in every run, each in a different place.

3. Fix
======

The detailed placement stage of both levels now repairs setup with ideal
clocks after legalization, and legalizes again. It adds about 12 seconds
to the top's flow from floorplan to detailed placement.

4. Figures
==========

The table gives the same floorplan, with channel blockages and the output
queue region, after the setup repair.

================================== ========= ========= =========
Figure                             Seed 1    Seed 2    Seed 3
================================== ========= ========= =========
Worst setup at gpl (ns)            +0.276    +0.297    +0.391
Worst setup at dpl (ns)            +0.563    +0.624    +0.684
Hold WNS at dpl (ns)               -0.485    -0.343    -0.234
out_ready slack at dpl (ns)        +0.739    +0.848    +0.793
out_valid slack at dpl (ns)        +1.628    +1.683    +1.424
Top flow, floorplan to dpl (s)     42        42        50
================================== ========= ========= =========

The worst setup slack at global placement differs from the first table's
runs of the same seeds by up to 0.17 ns, because the branch's timing view,
which the top's placement reads, changed with the branch's own repair.

The branch (branch_05_repair) went from +0.373 ns to +0.661 ns with the same
repair. Seed 1 stays the flow's seed. The global route of top_05_repair
overflowed by 404 tracks, spread over the memories' pin channels, with the
tightest area at 120%. On the newer netlist of top_06_netlist it overflowed
by 291 tracks, tightest at 102% at the mouth of the east channel, with a
worst setup slack of +0.15 ns on global-route parasitics.
