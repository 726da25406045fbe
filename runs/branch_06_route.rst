.. ===========================================================================
.. branch_06_route.rst  First routed branch and its port buffers
.. ===========================================================================

=================================================
Run branch_06_route: the branch routed to GDS
=================================================

1. Flow
=======

Four stages follow the detailed placement of branch_05_repair, each saved as
a database, DEF and netlist:

* ``cts`` builds the trees of ``clk_core`` and ``clk_radio`` with leaf
  clusters of at most 8 sinks and a skew bound of 0.15 ns, reads the SDC
  again with the tree built, and repairs setup and hold at the slow and fast
  corners. Hold is repaired with a margin of 0.1 ns for the memories.
* ``grt`` routes globally on Metal2 to Metal5, with the layer adjustments of
  the placement stages, repairs timing on the global routes and inserts
  antenna diodes. A route that ends with overflow stops the stage.
* ``route`` routes in detail, within one hour, and places filler cells
  without decap cells. Any router violation left stops the stage.
* ``final`` saves the final database, extracts parasitics and times both
  corners.

The GDS is merged from the final DEF and the kit's cell and memory layouts by
KLayout. Detailed routing takes Metal1 only for pin access.

2. Result before
================

The first routed run met setup and hold at both corners, routed without a
violation and passed placement, grid, antenna, macros, slack and routing at
sign-off. The electrical check failed on its port item:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 50 s
           fail port_buffers: 189 ports meet logic with no buffer or pad between:
           blk_count[0], blk_count[1], blk_count[2], blk_count[3], blk_count[4] and 184 more

3. Cause and fix
================

The stages before the clock tree never buffered the ports, so the port
registers and their logic met the pins directly. The clock tree stage now
puts a buffer on every input and output ahead of the tree. The buffering
command leaves out inputs under case analysis, so ``scan_en`` and
``scan_mode``, which switch in shift mode, get a buffer each by hand. The
rerun (branch_07_ports) passed all seven checks.

4. Figures
==========

The table gives both runs at each stage. Slack is the worst of all path
groups, setup at the slow corner and hold at the fast corner, on placement
estimates at ``cts``, global-route estimates at ``grt``, and extracted
parasitics at ``final``.

============================== ================ ================
Figure                         branch_06_route  branch_07_ports
============================== ================ ================
clk_core tree buffers          302              255
clk_core latency (ns)          1.21 to 1.32     1.69 to 1.83
clk_core tree skew (ns)        0.107            0.138
clk_radio latency (ns)         0.84 to 0.92     0.96 to 1.08
Hold buffers at cts            330              279
Global route overflow          0                0
Detailed route violations      0                0
Cells at final                 17,621           17,716
Cell area at final (um2)       231,830          234,624
Setup, slow, final (ns)        +0.682           +0.649
Hold, slow, final (ns)         +0.127           +0.199
Hold, fast, final (ns)         +0.056           +0.064
Sign-off setup slack (ns)      +0.607           +0.628
Sign-off hold slack (ns)       +0.048           +0.049
Sign-off electrical            1 item failed    passed
============================== ================ ================

The global route first overflowed by 432 tracks on 358 gcell edges, and its
own rounds took that to none. Its tightest area lies at (821, 605) um, at
92% of what detailed routing can fill. The final congestion report of
branch_07_ports gives the use of each layer's tracks after the adjustments:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2           56623         16403           28.97%             0 /  0 /  0
   Metal3          109413         24234           22.15%             0 /  0 /  0
   Metal4          140490         30189           21.49%             0 /  0 /  0
   Metal5          211560         29836           14.10%             0 /  0 /  0
 Detailed routing left 121 violations after its first pass and none
after the third. Each stage of the branch takes under ten seconds on eight
threads.

5. Clock gates
==============

The tree builder places the three coarse gates of the FFT, the MAC and the
block control at the leaves of the trunk from the east edge, and builds each
unit's tree below its gate. In branch_07_ports ``clk_core`` reaches the
gates 0.88 to 1.08 ns after the port, and their registers 0.8 to 0.9 ns
later. The FFT's gate lies about 900 um from the clock pin, because the pin
faces the strip and the FFT lies at the west edge, so its trunk is mostly
repeaters on that wire, and the trunks of the other gates are balanced
against it. A run that moved the gates beside the clock pin before the tree
gave the same tree, because the tree builder places gates itself.

6. Sign-off
===========

A whole sign-off run on branch_07_ports passed 27 checks, and failed two:

.. code-block:: text

   FAIL  gatesim      0 of 22 items passed, 244 s
           fail synth/test=workload: fails from seed1, seed2, ones: %Error: fde_top.v:682:
           Assertion failed in fde_top_tb.dut: 'assert' failed.
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for fde_branch

The gate-level simulation fails on the synthesized netlist as it does on the
final one, in the top's check that no memory access meets the zeroing after
a core reset, so the layout is not its cause. The figures of the seven
layout checks were then recorded in ``signoff.csv``. The table gives the
figures of the whole run.

============================== ==============
Figure                         Value
============================== ==============
Setup slack, func, slow (ns)   +0.628
Hold slack, func, fast (ns)    +0.049
Hold slack, shift, fast (ns)   +0.085
clk_core mean arrival (ns)     1.85 slow, 0.79 fast
clk_radio mean arrival (ns)    1.09 slow, 0.47 fast
Clock skew (ns)                0.083
Port skew (ns)                 0.044
Clock slew (ps)                59
Power (mW)                     9.91
DRC markers, LVS               0, passed
============================== ==============

7. Not checked
==============

Decap cells were not inserted, since the static drop estimate stands at
0.34% against the branch's 1.5%. The top still needs the diodes at the
branch's inputs that its abstract cannot show. The stricter antenna deck
was run on the GDS of branch_07_ports only, as branch_08_hold records.
