.. ===========================================================================
.. branch_01_pocket.rst  Cells placed under the bin memory
.. ===========================================================================

=======================================
Run branch_01_pocket: the memory pocket
=======================================

1. Result
=========

The first placement of the synthesized branch (15,218 cells, 1,224 flops)
missed setup by 0.753 ns on one endpoint. The failing path ran from
``u_bctl.mu_q[0]`` to ``u_binmac.hn_re[11]``, and its last gate drove a long
wire:

.. code-block:: text

   1    0.131    1.967    1.522    6.975 ^ _21415_/Y (sg13g2_o21ai_1)
                 1.975    0.107    7.082 ^ u_binmac.hn_re[11]$_DFFE_PN0P_/D
                                  -0.753   slack (VIOLATED)

2. Cause
========

The bin memory sits at the inner edge above the work memory's channel, so the
core below it and east of the work memory (about 500 by 170 um) faces only the
backs of the two memories. The global placer spread cells into that pocket:
the flop ``hn_re[11]`` landed at (931.7, 136.1) um while its logic stayed at
y = 317 um above the memory, and the wire between them had to run round the
memory's Metal1 to Metal4 obstruction.

3. Fix
======

The floorplan puts a soft placement blockage over the pocket, as it does over
the memories' pin channels. Global placement leaves it empty, and repair
buffers may still use it.

4. Figures
==========

The table compares the run with the next one, which differs only in the
blockage.

================ ================ ==================
Figure           branch_01_pocket branch_02_blockage
================ ================ ==================
Worst setup (ns) -0.753           +0.335
TNS (ns)         -0.753           0.000
Hold WNS (ns)    -0.489           -0.528
Cells after dpl  16,957           16,859
Utilization      52.4%            52.2%
================ ================ ==================
