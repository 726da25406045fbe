.. ===========================================================================
.. branch_03_grid.rst  TopMetal1 strap pitch of the branch grid
.. ===========================================================================

====================================
Run branch_03_grid: the strap pitch
====================================

1. Result
=========

With the kit's usual TopMetal1 strap pitch of 75.6 um for each net, the
static drop estimate of the placed branch was 2.55% on VDD and 2.18% on VSS,
over the branch's share of 1.5%:

.. code-block:: text

   Total power      : 4.89e-02 W
   Worstcase IR drop: 2.76e-02 V
   Percentage drop  : 2.55 %

2. Cause
========

The worst pins lay in the MAC's cell cluster near (775, 533) um, midway
between two VDD straps. Each Metal1 rail reaches TopMetal1 through a stack of
vias with one cut on each of Via1 to Via4, at 20 ohm a cut in the technology
LEF, so the drop is set by the current that each stack carries rather than by
the rails or straps.

3. Fix
======

The straps stand 37.8 um apart for each net, which halves the current of each
via stack. The top uses the same pitch in its strip. Timing at placement did
not change. The extra stacks close more Metal2 to Metal5 tracks, which the
first routed run has to confirm.

4. Figures
==========

The table gives the drop estimate before and after.

============ ========= =========
Strap pitch  VDD drop  VSS drop
============ ========= =========
75.6 um      2.55%     2.18%
37.8 um      0.79%     0.98%
============ ========= =========

The estimate uses the placer's default activity at the slow corner, not the
sustained workload that sign-off applies at the typical corner.
