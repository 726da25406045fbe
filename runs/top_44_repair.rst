.. ===========================================================================
.. top_44_repair.rst  Both levels on the repaired RTL, with the outlines held
.. ===========================================================================

==========================================================================
Run top_44_repair: both levels on the repaired RTL, outlines held
==========================================================================

1. Cause
========

The RTL change rtl_02_reset_and_arm repairs two defects in ``fde_osb`` and
``fde_seq`` (``runs/rtl_02_reset_and_arm.rst``), so the netlists of release
1.3.2 no longer match the RTL. The branch's change moves the reset of the
128 early-word registers to another net, and the top's adds logic to the
sequencer's arm test and to the term that keeps the sequencer from acting.
A new run from the netlists carries both into both levels with the flow
and checks of release 1.3.2, so the release is a new run and not an eco on
the released databases.

2. Steps
========

a. The flow of release 1.3.2, commit e462ee9, on the repaired netlists of
   commit 5668ee3. The floorplan derived both outlines from the new
   netlists, and both grew: the branch to 1,246.08 um by 831.60 um and the
   top to 4,041.60 um by 1,716.12 um. The branch's whole sign-off run
   passed (29 checks), and the top closed at its final stage on draw 7
   with +0.121 ns of setup and +0.074 ns of hold. On draw 1 it closed with
   flat setup +0.105 ns and skew 0.569 ns, and on draw 2 the skew missed by
   2 ps (0.602 ns). The top's sign-off run was stopped in its DRC check
   once step b held the outlines, and this layout is no release.
b. Both levels hold the outlines of release 1.3 (``flow/outline.tcl``,
   commit 443f47f; FDE equalizer on IHP SG13G2: specification, section
   10.3), so that the chip's floorplan and pin plan stay valid. The branch's
   netlist starts at 52.02% on its held outline and the top's strip at
   51.96%. The final DEFs of both levels hold the outlines and every pin of
   release 1.3.2 as a rebuild of commit e462ee9 gives them: 252 branch pins
   and 341 top pins, layer, shape and place alike. The top then ran on
   draws 1 to 7 of its global placer with this branch.
c. ``check-idle-power`` on the draws of step b, and a tree of smaller cells
   for the top's ungated registers, tried and dropped (section 4).

3. Result
=========

The table gives step b on draws 1 to 7. Setup is at the slow corner and
hold at the fast one, from the final stage, in ns. The flat columns come
from ``check-flat-timing``: setup over the die and the memory test compares
with their launch moved to the BIST clock pin. Skew and insertion come from
``check-clock-tree`` with the BIST clock pins counted, and slew from
``check-clock-slew``. Overflow is in tracks at the first route and at the
end of the global route stage. Violations are those left after the eco
stage.

==== ======= ======= ======= ======== ======= ========= ====== ========= ==========
Draw Setup   Hold    Flat    Compares Skew    Insertion Slew   Overflow  Violations
==== ======= ======= ======= ======== ======= ========= ====== ========= ==========
1    +0.131  +0.068  +0.131  +0.226   0.517   2.673     0.177  111 / 178 0
2    +0.112  +0.102  +0.112  +0.250   0.435   2.715     0.177  75 / 158  0
3    +0.108  +0.100  +0.014  +0.236   0.499   2.844     0.184  358 / 562 0
4    +0.116  +0.097  +0.116  +0.141   0.601   \-        0.197  288 / 310 0
5    +0.119  +0.136  +0.119  +0.141   0.398   2.619     0.184  444 / 664 0
6    +0.118  +0.081  +0.118  +0.168   0.434   3.296     0.197  87 / 157  0
7    +0.117  +0.059  +0.117  +0.146   0.476   2.639     0.193  7 / 134   0
==== ======= ======= ======= ======== ======= ========= ====== ========= ==========

Draws 1, 2, 3, 5, 6 and 7 pass every check, and draw 7 is the layout of
release 1.3.3, the draw that the flow has taken since release 1.3.2. Draw
4 misses the skew by 1 ps, from the BIST clock pin of ``u_cov0`` to a
background register of ``u_cov3``'s compare unit, and the check gives no
insertion on a miss. Draw 3 keeps its setup but its flat setup, +0.014 ns
over the branch's paths, misses the aim of +0.10 ns. Every draw keeps the
clock-path slew within 0.197 ns, 53 ps under the limit, so the aim of 25 ps
of margin holds on each. The global route's first route meets the
target of at most 9 tracks on draw 7 alone, and the end of the stage leaves
134 to 664 tracks, all with free tracks.

The flow therefore closes on six of seven draws, and on four of the first
five, as in release 1.3.2.

4. Power
========

The release build of draw 7 drew 67.888 mW at full load and 8.816 mW idle,
3.2% and 21.8% over release 1.2, against targets of 2% each. Release 1.3.2
drew 66.692 mW and 8.058 mW on the same draw, and a rebuild of its commit,
e462ee9, gave both figures exactly. By the check's tables the whole
difference lies in the clock trees, and most of it in the top's tree of
its 507 ungated registers, which runs in every cycle: 2.50 mW in the idle
state against 1.74 mW. On release 1.3.3's netlist the tree builder drove
them with 36 cells of size 16 and 17 inverters of size 16, where on release
1.3.2's it used one and eleven. The tree builder's choice follows the
placement, and the draws of step b show the spread:

==== ============ ============
Draw Idle (mW)    Full (mW)
==== ============ ============
1    8.471        67.743
2    8.986        68.685
3    8.558        67.472
4    8.718        67.860
5    8.187        67.888
6    8.038        67.963
7    8.816        67.888
==== ============ ============

No draw of step b meets either power target. In a trial the top's first
tree call, which builds the ungated registers' tree, took cells up to size
8 alone, the branch's tree unchanged. The table gives that flow on the
seven draws, in the columns of section 3.

==== ======= ======== ======= ========= ====== ========= ============
Draw Flat    Compares Skew    Insertion Slew   Idle (mW) Full (mW)
==== ======= ======== ======= ========= ====== ========= ============
1    +0.143  +0.233   0.396   2.542     0.177  7.958     67.294
2    \-      -0.114   0.482   2.903     0.177  8.185     68.499
3    +0.105  +0.172   0.491   2.726     0.210  8.081     67.213
4    +0.113  +0.104   0.591   3.011     0.443  8.115     67.795
5    +0.002  +0.221   0.636   \-        0.281  8.155     67.737
6    +0.114  +0.182   0.485   2.765     0.180  8.040     68.063
7    +0.115  +0.196   0.505   2.674     0.184  8.032     67.456
==== ======= ======== ======= ========= ====== ========= ============

The smaller cells cut the idle power by 0.48 to 0.80 mW on draws 1 to 4
and 7 and changed it by at most 0.03 mW on draws 5 and 6, but no draw met
the full-load target either, and the flow closed on four draws of seven: on
draw 2 the compares of ``u_cov2`` missed by 0.114 ns, on draw 4 the BIST
clock pin of ``u_cov2`` read a transition of 0.443 ns, and on draw 5 the
skew was 0.636 ns and the clock pin of ``u_cov2`` read 0.281 ns. The check
gives no flat setup on a compare miss and no insertion on a skew miss. The
trial is dropped, and release 1.3.3 misses both power targets with the
flow of step b.

