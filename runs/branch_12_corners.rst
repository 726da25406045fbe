.. ===========================================================================
.. branch_12_corners.rst  Branch with each corner's RC in its estimates
.. ===========================================================================

=================================================
Run branch_12_corners: RC of each corner
=================================================

1. Change
=========

The branch of branch_11_vias, routed again with each corner's RC in the
flow's estimates (top_22_corners gives the cause) and the repair stage on
the routed design (top_23_eco).

2. Result
=========

The branch needed no repair after routing: its routed setup slack was
+0.495 ns with nominal RC. The table gives the flow's final figures, each
corner with its own capacitance.

================== ========== ============= =============
Run                Router     Setup, slow   Hold, fast
                   violations (ns)          (ns)
================== ========== ============= =============
branch_11_vias     0          +0.567        +0.122
branch_12_corners  0          +0.475        +0.081
================== ========== ============= =============

The global route has no overflow. This run is the current database of the
branch.
