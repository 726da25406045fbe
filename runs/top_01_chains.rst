.. ===========================================================================
.. top_01_chains.rst  Top core flops against its scan chains
.. ===========================================================================

==================================
Run top_01_chains: too many flops
==================================

1. Result
=========

The top placed from the four branch abstracts and its synthesized netlist
(49,013 cells, 5,539 flops) through global placement, and stopped at scan
stitching:

.. code-block:: text

   scan: 5539 flops replaced by scan flops
   scan: clk_core has 5468 flops, over 8 chains of at most 600

2. Cause
========

The specification gives the top eight core chains (24 to 31) of at most 600
flops, 4,800 in all, while the netlist holds 5,468 core flops. The top's
logic is about three times the planned 16,000 cells, and its strip had to be
1,531.68 um wide at 52% utilization, against the planned 860 um.

3. Open
=======

Either the top's flop count falls below 4,800, or the specification gives the
top at least ten core chains (two more scan ports). The stitcher and the
floorplan check both stop on a chain over 600 flops, so neither passes until
then. The top now has twelve core chains (24 to 35), and top_03_chains
stitched them with at most 456 flops each.

4. Figures
==========

The table gives the global placement and a diagnostic detailed placement of
the same database without chains. The diagnostic run is not a flow stage and
its database is not handed on.

==================== ================== ========================
Figure               gpl                dpl, unstitched
==================== ================== ========================
WNS (ns)             -1.660             -1.092
TNS (ns)             -3.489             -1.741
Hold WNS (ns)        -0.342             -0.340
Cells                55,870             57,724
Utilization (strip)  51.9%              52.4%
Drop estimate        \-                 0.35%
==================== ================== ========================

A second run, top_02_chains, placed the same netlist after the top's crossing
constraints changed and stopped at the same point. Its global placement gave
-0.381 ns WNS and -0.550 ns TNS, with ``u_outq.out_valid_q`` to the port
``out_valid`` worst, and its unstitched detailed placement -0.277 ns WNS,
-1.016 ns TNS and 0.42% drop.

The failing paths of the first run lie in the solver lane, from its phase counter
(``u_solver.g_lane[0].u_lane.phase_q``) through operand selection to
``s1_a_im_q`` and ``s1_b_re_q``, ending in a weak gate that drives a long
wire; in the second run's detailed placement the same lane's paths are the
worst. The floorplan check passes on the diagnostic database in every group
but the chains.
