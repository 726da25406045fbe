.. ===========================================================================
.. top_09_slew.rst  Clock-path slew limit and the tree's leaf aim
.. ===========================================================================

=================================================
Run top_09_slew: the clock-path limit in the SDCs
=================================================

1. Cause and change
===================

Every SDC of both levels now limits clock paths to 0.25 ns
(``set_max_transition -clock_path``, specification section 11.1). The tree
builder reads that limit as its aim. Without it, the leaves had aimed at the
libraries' pace, 83.6 ps. With it, they aimed at 167 ps, within twice that
pace:

.. code-block:: text

   before: leaves of the tree aim at a slew of 83.6 ps at the registers (the libraries' pace and -load_ratio)
   after:  leaves of the tree aim at a slew of 167.2 ps at the registers (set_max_transition -clock_path, within twice the libraries' pace)

The core tree of the top shrank from 1,420 to 1,293 buffers, and the
changed timing repair moved enough cells that the top's global route ended
far over capacity at the mouth of the east channel.

2. Result
=========

The table compares this run with top_08_ports. The overflow counts tracks
over the adjusted capacity after the repair on the global routes.

==================== ============= =============================== ==============
Run                  Core tree     Overflow (tracks, edges)        Tightest area
==================== ============= =============================== ==============
top_08_ports         1,420 cells   6 on 6                          109%
top_09_slew          1,293 cells   170 on 51, 12 short of tracks   125%
==================== ============= =============================== ==============

3. Decision
===========

The tree builder takes its leaf aim from ``-max_slew``, at a third of the
limit (0.0836 ns), as before. The next run, top_10_leaves, has the limit in
the SDCs and the earlier aim.
