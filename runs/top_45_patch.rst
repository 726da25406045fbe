.. ===========================================================================
.. top_45_patch.rst  The RTL repairs patched into release 1.3.2's layouts
.. ===========================================================================

===============================================================
Run top_45_patch: the RTL repairs patched into the base layouts
===============================================================

1. Cause
========

Release 1.3.3 carried the RTL repairs of rtl_02_reset_and_arm into both
levels by a new run of the flow (``runs/top_44_repair.rst``). Its standard
cells drew 67.888 mW at full load, 3.2% over release 1.2's 65.801 mW
against the target of 2%, and 8.816 mW idle, where release 1.3.2 drew
66.692 mW and 8.058 mW. A rebuild of release 1.3.2 (commit e462ee9) gave
those two figures again, so the rise comes from the new layout, and by the
power check's tables it lies in the clock trees: the new placement led the
tree builder to drive the top's 507 ungated registers with 36 cells of
size 16, a tree of 2.50 mW idle against 1.74 mW. The seven placement draws
of that flow gave 67.47 mW to 68.69 mW at full load, and a tree of cells up
to size 8 gave 67.21 mW to 68.50 mW.

This run keeps release 1.3.2's layouts, clock trees included, and carries
the two repairs into its routed databases instead.

2. Steps
========

a. A clean clone of commit e462ee9 (release 1.3.2) built both levels to
   GDS on this machine. Its final netlists and GDS files have the SHA-256
   of release 1.3.2's hand-off (``runs/release_1_3_2.rst``, section 5):
   ``fde_branch.v`` 4fb24d596556c178, ``fde_top.v`` c8ca6bee99717027,
   ``fde_branch.gds`` fcfb4c3500c0f4b0 and ``fde_top.gds`` d3733d8059b90b24.
b. Base flow (commits 9dbda2b and 1704d9f). The build synthesizes each
   level a second time from the base RTL, this RTL with
   ``flow/base/rtl.patch`` applied to copies of ``fde_osb.v`` and
   ``fde_seq.v``, which gives release 1.3.2's RTL. Both base netlists came
   out byte for byte those of release 1.3.2. The layout runs on them up to
   the eco stage as before, and a base stage saves and extracts the result:
   ``base.v`` of both levels equals release 1.3.2's ``final.v``, and
   ``base.def`` its ``final.def`` but for the date line. The top's stages
   up to its base stage read the views of the branch's base layout, which
   equal release 1.3.2's branch views.
c. The branch's patch (``flow/patch_fde_branch.tcl``). Synthesis keeps 112
   of the 128 early-word registers, the other 16 holding sign bits that
   nothing reads. The patch moves them from the tracking reset to the core
   reset: 104 hang on 9 subtrees of the tracking reset's buffer tree that
   drive early-word registers alone, and each subtree's first buffer takes
   its input from the nearest net of the core reset's tree with room for a
   load, 1.9 um to 61.6 um away. The other 8 hang on tracking nets shared
   with other registers and move by themselves to core reset nets 7.6 um
   to 28.9 um away. 15 nets change. No cell is added, removed or moved, and
   the patch routes clean. Sign-off counts 15 rerouted nets. The branch's
   abstract is byte for byte that of its base layout, and its timing views
   differ from the base's in a few table values.
d. The top's patch from spare cells (commit 1704d9f, kept as
   ``flow/unused/patch_fde_top_spares.tcl``). The base loads the data pins
   of ``block_index_q`` with ``block_index_next``, so the 37 pins at which
   the arm test's own gates read ``block_index_q`` took those nets, 11
   complements came from spare inverters, NAND, NOR and AND-OR cells of
   clusters 24, 25 and 35, and a spare multiplexer of cluster 25 clears
   the settle register's data while ``arm_pulse`` is high. It routed
   clean, but the final stage gave setup -2.726 ns at the slow corner, and
   -46.8 ns of total negative slack, on the path from
   ``u_seq.radio_idle_q[0]`` through
   the action's logic, ``block_index_next[0]`` at 6.94 ns, and the base's
   arm test, whose borrow ripples through 16 bits in 2.6 ns, into
   ``u_seq.start_block_q[12]``. The base computes the same test from
   ``block_index_q``, whose registers switch at about 3.1 ns. No choice of
   spare cells mends a path of this depth.
e. The top's patch with new logic (commit f236ac2,
   ``flow/patch_fde_top.tcl``). The arm registers, ``armed_q``,
   ``start_block_q`` and ``flags_q[1]``, take the fan-in that synthesis
   gives them from this RTL: ``scripts/patch_cone.py`` reads 192 gates
   from the synthesized netlist, and 76 edge nets, each from the base's
   register of the same RTL name. The gates start at the middle of the
   cells that they read and drive, the 1,919 fillers in a box 30 um wider
   than those places give way, and the legalizer places the gates there
   with every other cell fixed. Each edge net comes from the nearest net of
   its register's buffer tree with room for a load; ``block_index_q[4]``
   had none, and a new buffer there takes one of its loads. The base's 90
   gates of the old test, which then drive nothing, go. The settle
   register keeps its spare multiplexer. The new cells alone are then
   repaired for setup at the slow corner, aiming at 0.20 ns with every
   other cell and net dont_touch: 4 were sized up. Fillers fill the box
   again (1,862 cells). The stage adds 193 cells, removes 90, moves none
   and routes clean.
f. The power check holds full load to 2% over release 1.2 (commit
   7ab401b). On the layout of release 1.3.3, a rebuild of commit 443f47f,
   it fails:

   .. code-block:: text

      FAIL check-idle-power: full-load standard-cell power 67.888 mW at typ_1p20V_25C is above the target of 67.117 mW

3. Result
=========

Figures of step e come from the final stage and the project's checks on
the patched layouts, and are those of the release run release_1_3_4. The
base is release 1.3.2 as rebuilt in step a. Setup is at the slow corner,
hold at the fast one, in ns, from the final stage of the flow.

=============================== ============== ============== ==============
Figure                          Release 1.3.3  Base (1.3.2)   Patched
=============================== ============== ============== ==============
Branch setup, final stage       +0.317         +0.280         +0.280
Branch hold, final stage        +0.114         +0.113         +0.113
Top setup, final stage          +0.117         +0.138         +0.138
Top hold, final stage           +0.059         +0.132         +0.132
Flat setup, slow ``func``       +0.117         +0.138         +0.138
Flat hold, fast ``func``        +0.059         +0.108         +0.108
Core clock skew, slow           0.476          0.469          0.469
Core clock insertion, slow      2.639          2.901          2.901
Worst clock-path slew           0.193          0.236          0.236
Idle standard-cell power, mW    8.816          8.058          8.062
Full-load standard-cell power   67.888         66.692         66.698
Top cells, final                64,774         62,552         62,655
=============================== ============== ============== ==============

The top's ungated core tree draws 1.746 mW idle, as in release 1.3.2. The
patched layout draws 0.004 mW more idle and 0.006 mW more at full load
than its base, the 103 more cells of the sequencer. The arm registers'
worst setup path has +0.22 ns at the slow corner.

4. What failed or went unchecked
================================

Step d failed on setup and is no release. The figures of the base's global
route, 30 tracks over capacity at its first route and 232 at the end of
the stage, and its closure on five of seven placement draws, are release
1.3.2's, since the base layout is that release's; the patch stage's own
incremental global route left one track over on one edge, and detailed
routing ended clean. Idle power stays over the target of release 1.3, as
in release 1.3.2.
