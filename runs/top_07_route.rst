.. ===========================================================================
.. top_07_route.rst  First routed top and its repairs on the routes
.. ===========================================================================

=============================================
Run top_07_route: the top routed to GDS
=============================================

1. Flow
=======

The top now places the routed branch from its abstract and from its timing
views of the slow, typical and fast corners, each written in a session of
its own. It follows the branch's stages after detailed placement:

* ``cts`` buffers the ports, builds the trees of ``clk_core``,
  ``clk_radio`` and ``clk_reg`` with leaf clusters of at most 8 sinks,
  reads the SDC again with the tree built, and repairs setup and hold at the
  slow and fast corners. The tree builder takes each branch's clock pin as a
  sink with the insertion delay that its view gives.
* ``grt`` places an antenna diode beside each input pin of a branch and
  beside each gate that a branch output drives, routes globally on Metal2 to
  TopMetal1, repairs timing on the global routes and inserts the diodes that
  the routes need.
* ``route`` and ``final`` route in detail, place filler cells and time the
  extracted design at both corners.

The TopMetal2 straps of the grid join the branches' TopMetal1 supply pins
through a macro grid that only adds vias. The GDS is merged from the final
DEF, the kit's cell and memory layouts and the branch's GDS.

2. Result before
================

The first global route, at the layer adjustments of the branch, ended with
overflow in the strip beside the memory stacks, mostly on Metal2:

.. code-block:: text

   [INFO GRT-9010] 90 gcell edges exceed the adjusted capacity by 115 tracks; all have free tracks.
   Metal2          163868         84088           51.31%             0 /  3 / 89
   Metal3          319184        137721           43.15%             2 /  0 /  8

The channels between the branches stayed below capacity. After the hold
repair on the global routes, five memory inputs broke their slew limit of
0.6 ns, the worst at 1.10 ns on ``u_cov3.u_macro/A_DIN[18]``, behind a
delay cell that the hold repair had put in place of a buffer.

3. Fixes
========

The top's global route keeps less in reserve than the branch's, with
adjustments of 0.5 on Metal2, 0.4 on Metal3 and 0.1 above. Both levels
repair slew, load and fanout once more after the hold repair. This run,
top_07_route, then routed with 6 tracks over the adjusted capacity on 6
gcell edges and no router violation. Its whole sign-off run failed these
layout items:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed
           fail slew/func/slow_1p08V_125C: 2 pins over; worst _43023_/A 2.532 ns (at most 2.507), _43022_/Y 2.528 ns (at most 2.507)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: pil_data[24]
   FAIL  lvs          1 of 3 items passed
           fail gds/cells: 4 cells differ between the GDS and the database: u_branch2 (fde_branch) is not at (3324.72, 1270.08) in the GDS, ...

The slow corner with maximum RC put one strip net 1% over the slew limit,
which the flow meets with nominal RC. The timing repair had removed the
buffer of ``pil_data[24]``. The GDS reader took the branch's abstract by a
path relative to the DEF's folder, found no size for the branch, and placed
the two mirrored branches one branch width to the west.

The next run, top_08_ports, repairs slew and load with a margin of 10% at
the top after the hold repair, puts a buffer back on each port whose
buffer is gone, and repairs hold once more. The merge reads the branch's
abstract by its absolute path.

4. Figures
==========

The table gives both runs. Slack is the worst of all path groups on
extracted parasitics.

================================== =============== ===============
Figure                             top_07_route    top_08_ports
================================== =============== ===============
Cells at final                     57,558          57,568
Cell area at final (um2)           807,822         807,943
Utilization of the core            53.3%           53.3%
``clk_core`` tree buffers          1,420           1,420
``clk_radio`` tree buffers         73              73
``clk_reg`` tree buffers           11              11
Hold buffers at cts                641             641
Diodes at the branches' edges      968             968
Diodes from the route repair       2               2
Global route overflow (tracks)     6 on 6 edges    6 on 6 edges
Detailed route violations          0               0
Setup, slow, final (ns)            +0.276          +0.271
Setup, fast, final (ns)            +2.252          +2.255
Hold, slow, final (ns)             +0.024          +0.005
Hold, fast, final (ns)             +0.028          +0.022
Sign-off setup slack (ns)          +0.254          +0.289
Sign-off hold slack (ns)           +0.078          +0.074
================================== =============== ===============

The worst hold paths of both runs end at the covariance memories' data
inputs, whose hold time is 0.98 ns at the slow corner. The final congestion
report of top_08_ports gives the use of each layer's tracks:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          245061         95042           38.78%             0 /  2 / 13
   Metal3          380206        140117           36.85%             0 /  0 /  0
   Metal4          441567        182364           41.30%             0 /  1 /  1
   Metal5          625048        191171           30.59%             0 /  0 /  0
   TopMetal1        33934          7713           22.73%             0 /  1 /  2

The edges over capacity lie in the strip at its west edge and below the
solver lanes, one track over each, and detailed routing had none left
after its sixth pass. A first trial with 0.45 on Metal2 and 0.35 on Metal3
left 8 tracks on 8 edges.

5. Clock trees
==============

The branch's slow view gives ``clk_core`` an insertion delay of 1.11 to
1.41 ns with the input slew. The table gives the arrivals of the final
database at the slow corner, from the port.

==================================== ==================
Clock sinks                          Arrival (ns)
==================================== ==================
Branches' ``clk_core`` pins          1.27 to 1.46
Branches' registers, with the view   about 2.4 to 2.6
Top's ``clk_core`` registers (5,089) 2.43 to 2.75
Solver's clock gate                  1.05
Branches' ``clk_radio`` pins         1.70
Top's ``clk_radio`` registers (7)    2.66 to 2.70
``clk_reg`` registers (63)           0.31 to 0.32
==================================== ==================

The tree builder places the clock gates itself, about 1 ns from the port
on a tree of 38 levels. It balances the 11 sinks of ``clk_radio`` against
the branches' insertion delay with a chain of 73 buffers.

6. Sign-off
===========

The whole sign-off run of top_08_ports passed electrical, slack, corners,
placement, macros, grid, antenna, routing, lvs, power, ir, gatesim and the
checks of the logic. Two checks failed on inputs outside the layout:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[16], reg_wdata[17], reg_wdata[18], reg_wdata[19], reg_wdata[20] and 11 more
   FAIL  crossings    10 of 11 items passed
           fail reset/rst_core_n: rst_core_n reaches u_branch0.rst_core_n, which is no flip-flop, ...

With the routed branch in place, the reset check meets each branch's
``rst_core_n`` pin as a macro pin, where it had the branch's registers
before. The table gives the sign-off figures of the run.

============================== ==============
Figure                         Value
============================== ==============
Setup slack, func, slow (ns)   +0.289
Hold slack, func, fast (ns)    +0.074
Hold slack, shift, fast (ns)   +0.087
Static drop, VDD and VSS       0.05%, 0.07%
Router violations              0
LVS                            passed
============================== ==============

The kit's DRC deck was still running when this record was written. The
strict antenna deck of the closing notes ran through all its rules on the
GDS of top_08_ports, in 35 minutes, but could not save its report, whose
path it took from the GDS's folder, so the diodes at the branches' edges
are not yet shown to hold there.

7. Changes to the branch
========================

The repair after the hold repair changed the branch too, as
branch_10_repair. Its final database gives +0.602 ns of setup at the slow
corner and +0.113 ns of hold at the fast one, and its sign-off run passed,
with +0.544 ns and +0.101 ns. The GDS merge now writes no timestamps, so
that the same DEF gives the same GDS and the branch's sign-off run stays
valid when the branch's stages run again.
