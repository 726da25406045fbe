.. ===========================================================================
.. branch_20_memory_test.rst  Branch with the memory test and spare cells
.. ===========================================================================

======================================================
Run branch_20_memory_test: memory test and spare cells
======================================================

1. Change
=========

The branch of release 1.2 (branch_19_routes), rebuilt from the netlist of
the memory test (``runs/rtl_01_memory_test.rst``) with 32 spare clusters and
the outline that counts them. The controller and its compare units carry
the new branch ports ``mbist_*`` on the inner edge with the other control
ports, under the same 60% port budget.

2. Outline
==========

The floorplan derives the outline from the synthesized cells, their scan
flops, the delay cells of the memories' inputs, the spare clusters and the
memories, at 52% over the core and 1.5:1. The first netlist of the memory
test gave 1,253.76 x 835.38 um, 1,047,391 um2, over the ceiling of
1,040,000 um2. The floorplan had allowed two delay cells on every memory
input, where release 1.2's routed branch held 243 delay cells for its 243
memory inputs. It now allows one, and the test logic shrank. The table
gives the outline's terms of release 1.2 and of this run.

================================ =============== ===============
Term (um2)                       Release 1.2     This run
================================ =============== ===============
Cells as synthesized             191,437         201,645
Scan flops over plain flops      18,710          19,770
Delay cells of memory inputs     7,936 (243)     6,973 (427)
Spare clusters                   \-              6,793 (32)
Memories                         285,714         285,714
Die                              1,224.48 x      1,244.64 x
                                 816.48          831.60
Die area                         999,763         1,035,043
================================ =============== ===============

3. Result
=========

Placement put the 32 spare clusters in 32 of the 34 regions of a 145 um
grid that offer a free place. The global route's first pass left 778
tracks over the adjusted capacity and its end 1 track. The table gives the
flow's final figures.

================== ========== ============= ============= ==========
Run                Router     Setup, slow   Hold, fast    Overflow
                   violations (ns)          (ns)          end
================== ========== ============= ============= ==========
branch_19_routes   0          +0.131        +0.091        1
branch_20_memory   0          +0.305        +0.120        1
================== ========== ============= ============= ==========
