.. ===========================================================================
.. ci_01_layout.rst  Layout part of the continuous integration run
.. ===========================================================================

======================================
Run ci_01_layout: the CI layout steps
======================================

1. Steps
========

``make ci-layout`` takes the branch from its netlist through floorplan, power
grid, scan flops, global placement and stitching, and holds the stitched
branch to its floorplan and scan targets. Its stitched DEF is the input of
sign-off's early run, and its stitched netlist that of the equivalence check.
``make test-floorplan-check`` shows each check failing on its faulty input.
The table gives what stops the CI layout steps on each required fault.

======================== ================================== ==========================================
Fault                    Stopped by                         Shown by
======================== ================================== ==========================================
Unconstrained endpoint   the floorplan stage, and the       ``unconstrained_output`` fails the
                         stitch stage once chains are in    floorplan stage (112 endpoints)
Constraint matching      every stage that reads the SDC,    ``unmatched_constraint`` fails the
nothing                  and the check                      floorplan stage
Illegal macro            floorplan check on the stitched    ``rotated_memory`` fails four items
                         branch
Unconnected supply       supply check of every stage, and   ``open_supply`` fails the check
                         the floorplan check
Closed clock gate        floorplan check                    ``tied_test_enable`` fails the check
======================== ================================== ==========================================

The supply check of a stage first applies the global connections, so it
stops on a supply pin that no connection rule names. A connection removed
from a DEF is restored there, and the floorplan check on the stage's DEF
catches it instead.

2. Run time
===========

The table gives the wall time of each step from an empty build folder, with
four threads for the layout.

================================================= =========
Step                                              Time (s)
================================================= =========
``make ci-layout``, branch synthesis included     10
``make test-floorplan-check``                     3
Sign-off early run on the stitched DEF            20
Equivalence of the stitched netlist               10 to 17
================================================= =========

Two runs from empty folders gave identical stage figures.

3. Results
==========

Sign-off's early run on the stitched branch passed every item it runs:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   placement    an early run judges only taps, and this kit needs none
   PASS  constrained  19 of 19 items passed, 19 s
   PASS  exceptions   3 of 3 items passed, 19 s
   PASS  sdc          21 of 21 items passed, 19 s
   SIGNOFF PARTIAL fde_branch (not signed off): 4 passed; not applicable: placement; ...

The equivalence check proved the stitched netlist equal to the RTL, with
``scan_en`` held at 0 and the scan outputs taken off, and exited with 0.

The early run of the top, on its placed DEF and on its synthesized netlist,
also ends in SIGNOFF PARTIAL with lock, constrained, exceptions and sdc
passed. Both note that the branch has no Liberty in the top's sign-off
configuration, so paths into and out of the branches and the 24 scan
outputs that they drive are not judged yet.
