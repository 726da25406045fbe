.. ===========================================================================
.. top_22_corners.rst  Each corner's RC in the flow's estimates
.. ===========================================================================

=============================================
Run top_22_corners: RC of each corner
=============================================

1. Cause and change
===================

The flow timed and repaired the slow corner with nominal RC, while sign-off
and the flat check take 12% more capacitance there and 12% less at the fast
corner. Both levels now set the estimates of each corner from the platform's
values with that factor, and the final stage and the timing views read the
nominal extraction with each corner's capacitance scaled. The branch was
routed again (branch_12_corners).

2. Result
=========

The flow's final figures now agree with the flat check. The top's repair on
the global routes saw setup at -0.714 ns and did not close it, and the
routed top missed by 0.168 ns on the solver lane's products
(``s1_b_re_q[3]`` to ``s2_ir_q[33]``):

.. code-block:: text

   FAIL flat-timing: negative slack, setup -0.168 ns at 8 endpoints (slow func)

The global route ended with 9 tracks on 9 edges. The last misses were then
left to a repair on the routed design (top_23_eco).
