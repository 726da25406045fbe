.. ===========================================================================
.. top_08_signoff.rst  Whole sign-off of the routed top
.. ===========================================================================

=====================================
Run top_08_signoff: top signed off
=====================================

1. Failing items
================

The first whole sign-off run of top_08_ports failed on two items, both in
the configuration rather than the layout:

.. code-block:: text

   fail unread_input: 16 unread inputs not listed under [[allow]]
        what = "unread_input": reg_wdata[16], reg_wdata[17], ... and 11 more
   fail reset/rst_core_n: rst_core_n reaches u_branch0.rst_core_n, which is
        no flip-flop, ... and 5 more

2. Diagnosis and fix
====================

No register of the map has a field above bit 15, and the interface says
that ``reg_wdata`` above bit 15 is ignored. The 16 upper bits are now
listed under ``[[allow]]`` with that reason.

The raw core and radio resets enter each hardened branch, which releases
them through its own two-stage reset synchronizers. The reset scheme at
the top accepts only flip-flop chains, and the branch is a macro there. An
entry of scheme ``other`` for the eight branch reset pins now stands ahead
of the reset entry, and the branch's own sign-off checks its synchronizers
as reset crossings. Both pending rows were removed.

3. Result
=========

The layout was not touched. Before the final run, every stage stamp of
both levels was recomputed from the committed scripts, and the top was
run again from its floorplan after a comment change in its SDC. Both gave
the same final DEF, netlist and SPEF as top_08_ports. The whole run at
commit b0109fd, with ``-j 6``, took about 46 minutes and ended:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    12 of 12 items passed
   PASS  slack        45 of 45 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS fde_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The table compares the two runs.

=============================== ================= =================
Figure                          First run         top_08_signoff
=============================== ================= =================
verdict                         FAIL (2 items)    PASS
setup slack, slow, func (ns)    +0.289            +0.289
hold slack, fast, func (ns)     +0.074            +0.074
hold slack, fast, shift (ns)    +0.087            +0.087
DRC markers                     0                 0
power, typical, workload (mW)   78.77             78.77
=============================== ================= =================

The gate-level runs of the routed netlist passed all eleven runs of the
bench from three random starts and from all ones, which closes review
finding R4. Three of 30 mutants and two of 20 in control logic survived,
as in the first run. The sign-off's figures were recorded in
``runs/signoff.csv`` and equal those of the first run.

4. Runs after the bench change
==============================

Run ``startup`` gained two blocks with the weight exponent at 4 (commit
0c0c108), so both levels were signed off again on the same layouts, with
``-j 8``, the branch first. The branch's run took 17 minutes and the top's
57 minutes:

.. code-block:: text

   SIGNOFF PASS fde_branch: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS fde_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The branch now catches 28 of its 30 mutants, one more than before, and
gives +0.544 ns of setup and +0.101 ns of hold, the figures of
branch_10_repair, which ``runs/signoff.csv`` now holds in place of those of
branch_09_gates. The top's figures are unchanged.
