.. ===========================================================================
.. branch_11_vias.rst  Branch with the clock-path limit and LEF vias
.. ===========================================================================

=================================================
Run branch_11_vias: clock-path limit and LEF vias
=================================================

1. Change
=========

The branch's SDCs limit clock paths to 0.25 ns, its tree's leaves aim at
0.0836 ns, and the flow times and extracts vias with the technology LEF's
resistance (top_09_slew, top_10_leaves and top_19_vias give the causes).
The netlist and floorplan are those of branch_10_repair.

2. Result
=========

The table compares the flow's final figures and sign-off's timing
(``signoff run --only timing,electrical``) with branch_10_repair.

================== ========== ============= ============= ==============
Run                Router     Flow setup,   Sign-off      Sign-off hold,
                   violations slow (ns)     setup (ns)    fast (ns)
================== ========== ============= ============= ==============
branch_10_repair   0          +0.602        +0.544        +0.101
branch_11_vias     0          +0.567        +0.549        +0.113
================== ========== ============= ============= ==============

The global route of the branch has no overflow.
