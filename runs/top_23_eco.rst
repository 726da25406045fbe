.. ===========================================================================
.. top_23_eco.rst  Timing repair on the routed design
.. ===========================================================================

=============================================
Run top_23_eco: repair on the routed design
=============================================

1. Change
=========

A new stage, ``eco``, between detailed routing and the final database,
repairs setup and hold on the extracted routes and routes again what it
changes. Its extraction is nominal at both corners, so it aims at 0.25 ns of
setup and 0.05 ns of hold, which cover the slow corner's 12% of capacitance.
A first try at a setup margin of 0.1 ns left +0.006 ns at the slow corner
with maximum RC: that capacitance cost the top's worst paths 0.13 ns.

2. Result
=========

The top's repair resized one cell for setup and padded 283 narrow hold
endpoints with 319 delay cells. The branch met its margins and was not
changed.

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack -0.007, total -0.007, hold slack 0.060, pins at or over limits 0.
   [INFO RCX-0911] Round 1 kept: setup slack 0.267, total 0.000, hold slack 0.137, pins at or over limits 0.
   eco: 0 router violations

The table gives the project's checks of the die on branch_12_corners and
top_23_eco, each corner with its own extraction.

================================ ==================================
Check                            Result
================================ ==================================
Flat setup, slow, func           +0.143 ns
Flat hold, fast, func            +0.081 ns
Clock slew, worst of 13,331 pins 0.238 ns against 0.25 ns
Core clock skew and insertion    0.362 ns and 3.136 ns, slow corner
Utilization at the end           53.9% branch, 54.4% top
Global route overflow, top       9 tracks on 9 edges, free tracks left
================================ ==================================

This run is the current database of the top.
