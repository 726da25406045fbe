.. ===========================================================================
.. top_20_columns.rst  Density limit beside the memory stacks
.. ===========================================================================

==============================================
Run top_20_columns: half-full columns at stacks
==============================================

1. Change
=========

The overflow of top_19_vias lies where the memory stacks' pin channels end
in the columns of logic beside each stack, which carry every channel's
wires to the logic in the middle. On top_19_vias, partial placement
blockages held those columns, from the strip's edges to the memories'
sides over each stack's height, to at most 50% of cells.

2. Result
=========

Global placement piled the cells that left the columns into the middle of
the strip, and the global route stopped:

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 70397 tracks on 33681 gcell edges, 26315 edges short of tracks.
   [INFO GRT-9011] Tightest area (1684.8, 1396.8) (1713.6, 1425.6) um: 318% of what detailed routing can fill; 6.1% of the die is above 100%.
   [ERROR GRT-0116] Global routing finished with congestion.

The change was dropped.
