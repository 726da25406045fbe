.. ===========================================================================
.. README.rst  Placement runs of the branch and the top
.. ===========================================================================

=================
Placement runs
=================

1. Conditions
=============

Every figure below comes from the placed database of its run, timed at the
slow corner (1.08 V, 125 C) with the functional SDC, 5% derates, ideal clocks
and wire parasitics estimated from placement. The memories are timed by the
kit's slow-corner views. Hold is reported before the clock tree and before any
hold repair, so its misses into the memories are expected at this stage.
Overflow is the global placer's density overflow; no run has been routed, so
no routing overflow or DRC count exists yet. The static drop is an estimate at
the placer's default activity, fed over the level's top straps.

2. Run table
============

The table lists each run in order. Utilization counts cells and memories over
the core, and at the top the core beside the four branches.

===================== ========== ========= ========= ========= ========= ========= ======== ========================= ======
Run                   Level      Reached   WNS (ns)  TNS (ns)  Hold WNS  Overflow  DRC      Die (um), utilization     Drop
===================== ========== ========= ========= ========= ========= ========= ======== ========================= ======
branch_01_pocket      fde_branch dpl       -0.753    -0.753    -0.489    0.099     not run  1222.56 x 816.48, 52.4%   \-
branch_02_blockage    fde_branch dpl       0.000     0.000     -0.528    0.100     not run  1222.56 x 816.48, 52.2%   2.55%
branch_03_grid        fde_branch dpl       0.000     0.000     -0.528    0.100     not run  1222.56 x 816.48, 52.2%   0.98%
top_01_chains         fde_top    gpl       -1.660    -3.489    -0.342    0.100     not run  3992.16 x 1685.88, 51.9%  \-
top_02_chains         fde_top    gpl       -0.381    -0.550    -0.335    0.100     not run  3992.16 x 1685.88, 51.9%  \-
===================== ========== ========= ========= ========= ========= ========= ======== ========================= ======

The worst setup slack of branch_03_grid is +0.335 ns, on the FFT's multiplier
(``u_fft.cos_q[6]`` to ``u_fft.product0_q[28]``). The drop column gives the
worse of VDD and VSS. Both top runs stop at scan stitching. top_02_chains ran
after the top's crossing constraints changed, on the same netlist; its worst
path is the output ``out_valid``. Diagnostic detailed placements of the
unstitched databases are described in the top's record.

3. Records
==========

The runs that decided something have a record each:

* ``branch_01_pocket.rst``: cells under the bin memory and the soft blockage
  that cleared setup.
* ``branch_03_grid.rst``: the TopMetal1 strap pitch set by the static drop.
* ``top_01_chains.rst``: the top's core flops exceed its eight core chains.
* ``check_01_faults.rst``: the layout checks fail on four faulty inputs.

4. Pictures
===========

``fde_branch_dpl.png`` shows the placed branch with its memories, Metal5
memory straps and TopMetal1 straps. ``fde_top_gpl.png`` shows the top after
global placement, with the four branch abstracts, the strip memories and the
channel pins.
