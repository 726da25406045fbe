.. ===========================================================================
.. check_01_faults.rst  Layout checks on faulty inputs
.. ===========================================================================

==================================
Run check_01_faults: faulty inputs
==================================

1. Result
=========

``make test-floorplan-check`` writes four faulty inputs with
``tests/floorplan/bad_inputs.py`` from the placed branch and its functional
SDC, and requires each to fail. The table gives the fault and what stopped it.

===================== ================== ==================================================
Fault                 Stopped by         Message
===================== ================== ==================================================
rotated_memory        floorplan check    u_bin_mem.u_macro is R90, R0 or MX
open_supply           floorplan check    every supply pin on its net (the three VDD! pins)
unmatched_constraint  floorplan stage    1 patterns match nothing
unconstrained_output  floorplan stage    112 unconstrained endpoints
===================== ================== ==================================================

The turned memory also fails the core, channel, overlap and halo items:

.. code-block:: text

   FAIL  u_bin_mem.u_macro is R90, R0 or MX
   FAIL  u_bin_mem.u_macro lies inside the core
   FAIL  u_osb_mem.u_macro pin edge faces the core across a clear 40.0 um channel
   FAIL  macros do not overlap
   FAIL  no cell within 10.0 um of a macro
   check_floorplan: 5 checks failed

The floorplan check passes on the unchanged placed branch with 49 items, and
on the stitched branch that CI checks.
