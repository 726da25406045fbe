.. ===========================================================================
.. README.rst  Layout runs of the branch and the top
.. ===========================================================================

=============
Layout runs
=============

1. Conditions
=============

Up to branch_05_repair and top_06_netlist, every figure below comes from the
placed database of its run, timed at the slow corner (1.08 V, 125 C) with the
functional SDC, 5% derates, ideal clocks and wire parasitics estimated from
placement. The memories are timed by the kit's slow-corner views. Hold is
reported before the clock tree and before any hold repair, so its misses into
the memories are expected at this stage. Overflow is the global placer's
density overflow. Those runs were not routed, so they have no DRC count. Where
a record gives routing congestion, it comes from a global route of the placed
database in a separate session, outside the flow's stages. The static drop is
an estimate at the placer's default activity, fed over the level's top straps.

From branch_05_repair and top_05_repair on, the detailed placement stage
also repairs setup with ideal clocks after legalization.

From branch_06_route on, the branch runs go on through the clock tree,
global and detailed routing to the final database, and so do the top runs
from top_07_route on. Their figures come from
the final stage, with propagated clocks and parasitics extracted from the
routes. WNS and TNS are setup at the slow corner, and the hold column gives
the fast corner, which binds hold. Overflow there is the global route's
overflow in tracks before detailed routing, and DRC is the count of router
violations left after the filler cells. From top_32_routes on, it is the
overflow of the global route stage's first route. The stage's last route,
after the repairs on the global routes, can differ, and it left 10 tracks in
top_32_routes.

The runs up to branch_11_vias and top_22_corners clip their WNS and
hold columns at zero, so they show 0.000 wherever timing was met. From
branch_12_corners and top_23_eco on, both columns give the signed worst
slack, which is positive where timing is met, and TNS stays 0.000 then
because it sums only negative slacks. The figures of branch_12_corners and
top_23_eco come from the final-stage reports of release_1_0, a clean-checkout
build of the same databases, with setup from the slow-corner report and hold
from the fast-corner one. Sign-off extracts and times these databases again,
so the slacks in the release_1_0 record differ slightly and are not used
here. Later runs, from branch_13_gates and top_24_gates on, are signed as
well. Those runs were built with the layout tool at 8 threads, except
branch_17_middle and top_28_middle, which were built at 4 threads, as the
release builds are.

2. Run table
============

The table lists each run in order. Utilization counts cells and memories over
the core, and at the top the core beside the four branches.

======================= ========== ========= ========= ========= ========= ========= ======== ========================= ======
Run                     Level      Reached   WNS (ns)  TNS (ns)  Hold WNS  Overflow  DRC      Die (um), utilization     Drop
======================= ========== ========= ========= ========= ========= ========= ======== ========================= ======
branch_01_pocket        fde_branch dpl       -0.753    -0.753    -0.489    0.099     not run  1222.56 x 816.48, 52.4%   \-
branch_02_blockage      fde_branch dpl       0.000     0.000     -0.528    0.100     not run  1222.56 x 816.48, 52.2%   2.55%
branch_03_grid          fde_branch dpl       0.000     0.000     -0.528    0.100     not run  1222.56 x 816.48, 52.2%   0.98%
top_01_chains           fde_top    gpl       -1.660    -3.489    -0.342    0.100     not run  3992.16 x 1685.88, 51.9%  \-
top_02_chains           fde_top    gpl       -0.381    -0.550    -0.335    0.100     not run  3992.16 x 1685.88, 51.9%  \-
branch_04_gates         fde_branch dpl       0.000     0.000     -0.560    0.100     not run  1225.92 x 816.48, 52.4%   0.32%
top_03_chains           fde_top    dpl       0.000     0.000     -0.518    0.099     not run  4000.32 x 1685.88, 52.4%  0.32%
top_04_queue            fde_top    dpl       -0.175    \-        -0.535    0.099     not run  4000.32 x 1685.88, 52.5%  \-
top_05_repair           fde_top    dpl       0.000     0.000     -0.485    0.099     not run  4000.32 x 1685.88, 52.4%  0.41%
branch_05_repair        fde_branch dpl       0.000     0.000     -0.508    0.100     not run  1225.92 x 816.48, 52.2%   0.34%
top_06_netlist          fde_top    dpl       0.000     0.000     -0.424    0.100     not run  3947.52 x 1685.88, 52.4%  0.31%
branch_06_route         fde_branch final     0.000     0.000     0.000     0         0        1225.92 x 816.48, 53.3%   \-
branch_07_ports         fde_branch final     0.000     0.000     0.000     0         0        1225.92 x 816.48, 53.6%   \-
branch_08_hold          fde_branch final     0.000     0.000     0.000     0         0        1225.92 x 816.48, 53.7%   0.03%
branch_09_gates         fde_branch final     0.000     0.000     0.000     0         0        1224.48 x 816.48, 53.4%   0.02%
branch_10_repair        fde_branch final     0.000     0.000     0.000     0         0        1224.48 x 816.48, 53.4%   0.02%
top_07_route            fde_top    final     0.000     0.000     0.000     6         0        3944.64 x 1685.88, 53.3%  \-
top_08_ports            fde_top    final     0.000     0.000     0.000     6         0        3944.64 x 1685.88, 53.3%  0.07%
top_09_slew             fde_top    grt       0.000     0.000     0.000     170       not run  3944.64 x 1685.88, 53.3%  \-
top_10_leaves           fde_top    grt       0.000     0.000     0.000     19        not run  3944.64 x 1685.88, \-     \-
top_11_mouths           fde_top    grt       0.000     0.000     0.000     9         not run  3944.64 x 1685.88, 53.3%  \-
top_12_flares           fde_top    grt       0.000     0.000     0.000     10        not run  3944.64 x 1685.88, 53.2%  \-
top_13_padding          fde_top    grt       0.000     0.000     0.000     13        not run  3944.64 x 1685.88, 53.2%  \-
top_14_target           fde_top    final     0.000     0.000     0.000     5         0        3944.64 x 1685.88, 53.4%  \-
top_15_grid             fde_top    grt       0.000     0.000     0.000     17        not run  3944.64 x 1685.88, \-     \-
top_16_sides            fde_top    grt       0.000     0.000     0.000     10        not run  3944.64 x 1685.88, \-     \-
top_17_target           fde_top    grt       0.000     0.000     0.000     10        not run  3944.64 x 1685.88, \-     \-
top_18_reroute          fde_top    grt       0.000     0.000     0.000     19        not run  3944.64 x 1685.88, \-     \-
branch_11_vias          fde_branch final     0.000     0.000     0.000     0         0        1224.48 x 816.48, 53.5%   \-
top_19_vias             fde_top    final     0.000     0.000     0.000     13        0        3944.64 x 1685.88, 53.8%  \-
top_20_columns          fde_top    grt       \-        \-        \-        70397     not run  3944.64 x 1685.88, \-     \-
top_21_resets           fde_top    final     -0.139    \-        0.000     18        0        3944.64 x 1685.88, \-     \-
branch_12_corners       fde_branch final     +0.475    0.000     +0.081    0         0        1224.48 x 816.48, 53.9%   \-
top_22_corners          fde_top    final     -0.168    \-        0.000     9         0        3944.64 x 1685.88, \-     \-
top_23_eco              fde_top    final     +0.143    0.000     +0.136    9         0        3944.64 x 1685.88, 54.4%  \-
branch_13_gates         fde_branch cts       \-        \-        \-        \-        not run  1224.48 x 816.48, \-      \-
top_24_gates            fde_top    cts       \-        \-        \-        \-        not run  3944.64 x 1685.88, \-     \-
branch_14_behind        fde_branch final     +0.329    0.000     +0.115    0         0        1224.48 x 816.48, 54.0%   \-
top_25_behind           fde_top    final     +0.040    0.000     +0.090    3         0        3944.64 x 1685.88, 54.7%  \-
branch_15_parts         fde_branch final     +0.335    0.000     +0.083    0         0        1224.48 x 816.48, 54.0%   \-
top_26_parts            fde_top    final     -0.023    -0.032    +0.109    4         0        3944.64 x 1685.88, 54.9%  \-
branch_16_leaves        fde_branch final     +0.403    0.000     +0.108    0         0        1224.48 x 816.48, 53.7%   \-
top_27_leaves           fde_top    final     +0.065    0.000     +0.115    4         0        3944.64 x 1685.88, 54.7%  \-
branch_17_middle        fde_branch final     +0.130    0.000     +0.090    0         0        1224.48 x 816.48, 53.7%   \-
top_28_middle           fde_top    final     +0.004    0.000     +0.113    5         0        3944.64 x 1685.88, 54.2%  \-
top_29_fanout           fde_top    final     +0.091    0.000     +0.106    8         0        3944.64 x 1685.88, \-     \-
branch_18_trunks        fde_branch final     +0.405    0.000     +0.088    0         0        1224.48 x 816.48, 53.8%   \-
top_30_trunks           fde_top    final     +0.032    0.000     +0.110    25        0        3944.64 x 1685.88, 54.9%  \-
top_31_guard            fde_top    final     +0.034    0.000     +0.094    23        0        3944.64 x 1685.88, 54.4%  \-
branch_19_routes        fde_branch final     +0.131    0.000     +0.091    0         0        1224.48 x 816.48, 53.7%   \-
top_32_routes           fde_top    final     +0.053    0.000     +0.131    22        0        3944.64 x 1685.88, 54.2%  \-
top_33_draws s2         fde_top    grt       -0.517    -16.931   0.000     24        not run  3944.64 x 1685.88, 54.5%  \-
top_33_draws s3         fde_top    grt       -0.267    -1.752    0.000     14        not run  3944.64 x 1685.88, 54.3%  \-
top_33_draws s4         fde_top    grt       -0.440    -8.873    0.000     3         not run  3944.64 x 1685.88, 54.6%  \-
top_34_straps           fde_top    grt       -0.184    -2.178    0.000     25        not run  3944.64 x 1685.88, 54.2%  \-
top_34_straps r1        fde_top    grt       -0.348    -9.332    0.000     49        not run  3944.64 x 1685.88, 54.3%  \-
top_34_straps r2        fde_top    grt       -0.498    -22.785   0.000     21        not run  3944.64 x 1685.88, 54.1%  \-
top_34_straps r3        fde_top    grt       -0.610    -18.120   0.000     19        not run  3944.64 x 1685.88, 54.3%  \-
top_35_entry s1         fde_top    grt       -0.620    -57.894   -0.017    34        not run  3944.64 x 1685.88, 54.4%  \-
top_35_entry s2         fde_top    grt       -0.262    -3.053    0.000     37        not run  3944.64 x 1685.88, 54.5%  \-
top_35_entry s3         fde_top    grt       -0.440    -9.155    0.000     15        not run  3944.64 x 1685.88, 53.8%  \-
top_33_draws s5         fde_top    grt       -0.296    -3.816    0.000     37        not run  3944.64 x 1685.88, 55.1%  \-
top_36_funnels s1       fde_top    final     +0.028    0.000     +0.104    4         0        3944.64 x 1685.88, 54.3%  \-
top_36_funnels s2       fde_top    grt       -0.468    -10.932   0.000     14        not run  3944.64 x 1685.88, 54.1%  \-
top_36_funnels s3       fde_top    grt       -0.241    -4.685    0.000     15        not run  3944.64 x 1685.88, 54.1%  \-
top_36_funnels s4       fde_top    grt       -0.456    -4.343    0.000     24        not run  3944.64 x 1685.88, 54.6%  \-
top_37_outline          fde_top    final     +0.053    0.000     +0.131    22        0        3944.64 x 1685.88, 54.2%  \-
top_38_reserve s1       fde_top    route     -0.448    -8.624    0.000     1         275      3944.64 x 1685.88, 54.1%  \-
top_38_reserve s2       fde_top    grt       -0.556    -22.600   0.000     6         not run  3944.64 x 1685.88, 54.8%  \-
top_38_reserve s3       fde_top    grt       -0.432    -9.668    0.000     4         not run  3944.64 x 1685.88, 54.2%  \-
top_38_reserve s4       fde_top    grt       -0.261    -1.659    0.000     2         not run  3944.64 x 1685.88, 54.5%  \-
top_38_reserve s5       fde_top    grt       -0.275    -1.933    0.000     4         not run  3944.64 x 1685.88, 55.1%  \-
top_39_corners s1       fde_top    final     +0.041    0.000     +0.098    3         0        3944.64 x 1685.88, 54.7%  \-
top_39_corners s2       fde_top    final     +0.093    0.000     +0.130    2         0        3944.64 x 1685.88, 55.1%  \-
top_39_corners s3       fde_top    final     +0.051    0.000     +0.129    4         0        3944.64 x 1685.88, 54.6%  \-
top_39_corners s4       fde_top    final     -0.194    -1.360    +0.101    8         0        3944.64 x 1685.88, 55.6%  \-
top_39_corners s5       fde_top    final     +0.045    0.000     +0.132    2         0        3944.64 x 1685.88, 55.9%  \-
top_39_corners s6       fde_top    grt       -0.608    -58.325   0.000     2         not run  3944.64 x 1685.88, 55.1%  \-
top_39_corners s7       fde_top    grt       -0.866    -83.743   0.000     2         not run  3944.64 x 1685.88, 54.5%  \-
top_39_corners s8       fde_top    grt       -1.161    -70.050   0.000     1         not run  3944.64 x 1685.88, 55.0%  \-
top_39_corners a1       fde_top    final     +0.078    0.000     +0.112    1         0        3944.64 x 1685.88, 54.9%  \-
top_39_corners a2       fde_top    final     +0.045    0.000     +0.118    18        0        3944.64 x 1685.88, 55.2%  \-
top_39_corners a3       fde_top    final     +0.097    0.000     +0.103    8         0        3944.64 x 1685.88, 55.7%  \-
top_39_corners a4       fde_top    final     +0.037    0.000     +0.116    2         0        3944.64 x 1685.88, 55.0%  \-
top_39_corners a5       fde_top    grt       -0.743    -36.383   0.000     15        not run  3944.64 x 1685.88, 55.5%  \-
top_39_corners z1       fde_top    grt       -0.277    -5.724    0.000     4         not run  3944.64 x 1685.88, 54.5%  \-
top_39_corners z2       fde_top    grt       -0.747    -28.440   0.000     13        not run  3944.64 x 1685.88, 54.4%  \-
top_39_corners z3       fde_top    grt       -0.317    -12.218   0.000     10        not run  3944.64 x 1685.88, 54.7%  \-
top_39_corners z4       fde_top    final     +0.047    0.000     +0.100    10        0        3944.64 x 1685.88, 54.4%  \-
top_39_corners p1       fde_top    grt       -0.471    -27.074   -0.063    1         not run  3944.64 x 1685.88, 54.5%  \-
top_39_corners p2       fde_top    grt       -0.500    -10.706   0.000     34        not run  3944.64 x 1685.88, 54.2%  \-
top_39_corners p3       fde_top    grt       -0.460    -16.195   0.000     38        not run  3944.64 x 1685.88, 54.3%  \-
top_40_pairs s1         fde_top    final     +0.122    0.000     +0.133    3         0        3944.64 x 1685.88         \-
top_40_pairs s2         fde_top    final     +0.110    0.000     +0.123    2         0        3944.64 x 1685.88         \-
top_40_pairs s3         fde_top    final     +0.038    0.000     +0.064    1         0        3944.64 x 1685.88         \-
top_40_pairs s4         fde_top    final     +0.027    0.000     +0.124    2         0        3944.64 x 1685.88         \-
top_40_pairs s5         fde_top    final     +0.062    0.000     +0.094    1         0        3944.64 x 1685.88         \-
top_40_pairs s6         fde_top    final     +0.012    0.000     +0.126    4         0        3944.64 x 1685.88         \-
top_40_pairs s7         fde_top    final     +0.068    0.000     +0.097    2         0        3944.64 x 1685.88         \-
top_40_pairs s8         fde_top    final     +0.033    0.000     +0.128    5         0        3944.64 x 1685.88         \-
top_40_pairs s9         fde_top    final     +0.068    0.000     +0.127    6         0        3944.64 x 1685.88         \-
top_40_pairs s10        fde_top    final     +0.055    0.000     +0.119    3         0        3944.64 x 1685.88         \-
top_40_pairs n1         fde_top    final     -0.142    -2.245    0.000     213       0        4039.68 x 1716.12, 54.3%  \-
top_40_pairs n2         fde_top    final     -0.283    -12.664   +0.105    182       0        4039.68 x 1716.12, 54.5%  \-
branch_20_memory_test   fde_branch final     +0.305    0.000     +0.120    1         0        1244.64 x 831.60, 54.2%   \-
top_41_memory_test m1   fde_top    grt       -0.759    -87.871   -0.041    825       1        4020.48 x 1716.12, 54.9%  \-
top_41_memory_test b1   fde_top    dpl       not kept  not kept  not kept  \-        not run  4048.32 x 1716.12         \-
top_41_memory_test b2   fde_top    grt       not kept  not kept  not kept  1872      not run  4048.32 x 1716.12         \-
top_41_memory_test b3   fde_top    grt       not kept  not kept  not kept  2532      not run  4048.32 x 1716.12         \-
top_41_memory_test r1   fde_top    final     -0.122    -0.808    +0.109    52        0        4048.32 x 1716.12         \-
top_41_memory_test b4   fde_top    grt       -1.081    -88.728   0.000     67        not run  4039.68 x 1716.12         \-
top_41_memory_test s1   fde_top    final     +0.034    0.000     +0.122    18        0        4039.68 x 1716.12, 54.3%  \-
top_41_memory_test s2   fde_top    final     +0.029    0.000     +0.106    41        0        4039.68 x 1716.12, 55.0%  \-
top_41_memory_test s3   fde_top    final     +0.044    0.000     +0.114    105       0        4039.68 x 1716.12, 54.5%  \-
top_41_memory_test s4   fde_top    final     +0.048    0.000     +0.126    28        0        4039.68 x 1716.12, 54.1%  \-
top_41_memory_test s5   fde_top    final     +0.044    0.000     +0.109    32        0        4039.68 x 1716.12, 54.9%  \-
top_42_memory_clock a1  fde_top    final     +0.053    0.000     +0.128    31        0        4039.68 x 1716.12, 55.0%  \-
top_42_memory_clock a2  fde_top    cts       not kept  not kept  not kept  \-        not run  4039.68 x 1716.12         \-
top_42_memory_clock a3  fde_top    cts       not kept  not kept  not kept  \-        not run  4039.68 x 1716.12         \-
top_42_memory_clock a4  fde_top    final     -0.107    not kept  +0.057    40        0        4039.68 x 1716.12         \-
top_42_memory_clock b1  fde_top    final     +0.068    0.000     +0.129    41        0        4039.68 x 1716.12, 54.8%  \-
top_42_memory_clock b2  fde_top    final     +0.032    0.000     +0.120    49        0        4039.68 x 1716.12         \-
top_42_memory_clock b3  fde_top    final     +0.153    0.000     +0.111    41        0        4039.68 x 1716.12         \-
top_42_memory_clock b5  fde_top    final     +0.045    0.000     +0.130    24        0        4039.68 x 1716.12         \-
top_42_memory_clock c1  fde_top    final     +0.028    0.000     +0.133    59        0        4039.68 x 1716.12, 53.9%  \-
top_42_memory_clock d1  fde_top    final     +0.043    0.000     +0.054    70        0        4039.68 x 1716.12, 54.6%  \-
top_42_memory_clock d2  fde_top    final     not kept  not kept  not kept  128       0        4039.68 x 1716.12         \-
top_42_memory_clock d3  fde_top    final     not kept  not kept  not kept  20        0        4039.68 x 1716.12         \-
top_42_memory_clock d4  fde_top    final     not kept  not kept  not kept  137       0        4039.68 x 1716.12         \-
top_42_memory_clock d5  fde_top    final     not kept  not kept  not kept  83        0        4039.68 x 1716.12         \-
branch_21_memory_clock  fde_branch final     +0.280    0.000     +0.113    3         0        1244.64 x 831.60, 54.0%   \-
top_42_memory_clock e1  fde_top    final     +0.008    0.000     +0.104    40        0        4039.68 x 1716.12, 54.1%  \-
top_42_memory_clock e2  fde_top    final     +0.051    0.000     +0.139    15        0        4039.68 x 1716.12, 54.3%  \-
top_42_memory_clock e3  fde_top    final     +0.062    0.000     +0.127    82        0        4039.68 x 1716.12, 54.5%  \-
top_42_memory_clock e4  fde_top    route     not met   not met   not met   64        1        4039.68 x 1716.12         \-
top_42_memory_clock e5  fde_top    final     +0.082    0.000     +0.123    110       0        4039.68 x 1716.12, 54.6%  \-
top_43_radio_bist a1    fde_top    final     +0.040    0.000     +0.126    80        0        4039.68 x 1716.12, 53.9%  \-
top_43_radio_bist a2    fde_top    final     +0.058    0.000     +0.012    53        0        4039.68 x 1716.12, 54.9%  \-
top_43_radio_bist a3    fde_top    final     +0.047    0.000     +0.120    49        0        4039.68 x 1716.12, 54.1%  \-
top_43_radio_bist m3    fde_top    final     +0.104    0.000     +0.120    49        0        4039.68 x 1716.12, 54.1%  \-
top_43_radio_bist b1    fde_top    final     +0.034    0.000     +0.123    44        0        4039.68 x 1716.12, 54.9%  \-
top_43_radio_bist c1    fde_top    final     +0.071    0.000     +0.123    44        0        4039.68 x 1716.12, 54.9%  \-
top_43_radio_bist d1    fde_top    final     +0.142    0.000     +0.123    44        0        4039.68 x 1716.12, 54.9%  \-
top_43_radio_bist d2    fde_top    final     +0.134    0.000     +0.135    139       0        4039.68 x 1716.12, 54.7%  \-
top_43_radio_bist d3    fde_top    final     +0.118    0.000     +0.119    371       0        4039.68 x 1716.12, 55.2%  \-
top_43_radio_bist d4    fde_top    final     +0.109    0.000     +0.135    159       0        4039.68 x 1716.12, 54.2%  \-
top_43_radio_bist d5    fde_top    final     +0.105    0.000     +0.138    37        0        4039.68 x 1716.12, 54.6%  \-
top_43_radio_bist d6    fde_top    final     -0.017    -0.017    +0.027    52        0        4039.68 x 1716.12, 54.1%  \-
top_43_radio_bist e7    fde_top    final     +0.138    0.000     +0.132    232       1        4039.68 x 1716.12, 53.9%  \-
top_43_radio_bist f2    fde_top    final     +0.181    0.000     +0.137    139       0        4039.68 x 1716.12, 55.0%  \-
top_44_repair a         fde_branch final     +0.363    0.000     +0.103    1         0        1246.08 x 831.60, 54.2%   0.03%
top_44_repair a7        fde_top    final     +0.121    0.000     +0.074    157       0        4041.60 x 1716.12, 54.9%  \-
top_44_repair b         fde_branch final     +0.317    0.000     +0.114    3         0        1244.64 x 831.60, 54.3%   0.03%
top_44_repair b1        fde_top    final     +0.131    0.000     +0.068    178       0        4039.68 x 1716.12, 54.6%  \-
top_44_repair b2        fde_top    final     +0.112    0.000     +0.102    158       0        4039.68 x 1716.12, 54.4%  \-
top_44_repair b3        fde_top    final     +0.108    0.000     +0.100    562       0        4039.68 x 1716.12, 54.2%  \-
top_44_repair b4        fde_top    final     +0.116    0.000     +0.097    310       0        4039.68 x 1716.12, 54.6%  \-
top_44_repair b5        fde_top    final     +0.119    0.000     +0.136    664       0        4039.68 x 1716.12, 54.4%  \-
top_44_repair b6        fde_top    final     +0.118    0.000     +0.081    157       0        4039.68 x 1716.12, 55.2%  \-
top_44_repair b7        fde_top    final     +0.117    0.000     +0.059    134       0        4039.68 x 1716.12, 54.3%  0.06%
top_45_patch c          fde_branch final     +0.280    0.000     +0.113    0         0        1244.64 x 831.60, 54.0%   0.03%
top_45_patch d          fde_top    final     -2.726    -46.773   +0.132    232       0        4039.68 x 1716.12, 53.9%  \-
top_45_patch e          fde_top    final     +0.138    0.000     +0.132    232       0        4039.68 x 1716.12, 53.9%  0.06%
======================= ========== ========= ========= ========= ========= ========= ======== ========================= ======

The worst setup slack of branch_05_repair is +0.661 ns and that of
top_06_netlist +0.559 ns. The drop column gives the worse of VDD and VSS.
top_01_chains and top_02_chains stop at scan stitching. From branch_04_gates
on, every clock gate has its test enable on ``scan_en``. top_03_chains is the
first top with twelve core chains. top_04_queue ran without the setup repair
of the detailed placement stage, and its TNS and drop were not kept.
top_06_netlist is the flow of top_05_repair on a new synthesis of the top
(46,400 cells, 13 clock gates).
branch_06_route is the first routed branch, with a worst setup slack of
+0.682 ns at the slow corner and a worst hold slack of +0.056 ns at the fast
one. branch_07_ports adds the port buffers that sign-off asked for, with
+0.649 ns and +0.064 ns. branch_08_hold raises the hold margin to 0.15 ns,
with +0.672 ns and +0.118 ns. branch_09_gates is the same flow on a new
synthesis of the branch, whose early word registers have their own clock
gate (15,173 cells, 8 clock gates), with +0.585 ns and +0.114 ns. It is the
first to give SIGNOFF PASS, with +0.521 ns of setup and +0.102 ns of hold
at sign-off. branch_10_repair repairs slew and load once more after the hold
repair on the global routes, with +0.602 ns and +0.113 ns, and passes
sign-off with +0.544 ns and +0.101 ns. The drop of the branch runs from branch_08_hold on is sign-off's
static drop at the workload's activity. The kit's DRC deck at sign-off also
found no marker in branch_07_ports and later runs.
top_07_route is the first routed top, on the netlist of top_06_netlist and
the views of branch_10_repair, with +0.276 ns of setup at the slow corner
and +0.028 ns of hold at the fast one. top_08_ports adds a slew margin, the
port buffers that sign-off asked for and a second hold repair, with
+0.271 ns and +0.022 ns. The
overflow of these two runs is 6 tracks over the adjusted capacity on 6 gcell
edges, where free tracks remained. Three global routes of the clock tree
database of top_08_ports in a scratch folder, with the Metal2 adjustment at
0.4 or 0.45, Metal3 at 0.35 or 0.4 and the upper layers at 0.05 or 0, each
left 3 or 4 tracks on as many edges. The remainder sits at the densest spot
of the solver lane, (1,252.8, 1,065.6) to (1,281.6, 1,094.4) um, at 109% of
what detailed routing can fill, so the capacity setting was left as it was.
Detailed routing ends with no violation.
top_08_ports passes the whole sign-off run with the configuration of
top_08_signoff, which lists the ignored upper half of ``reg_wdata`` and the
branches' reset pins.

From top_09_slew on, every SDC limits clock paths to 0.25 ns. That limit
loosened the tree builder's leaf aim and overflowed the top's east channel
mouth, so from top_10_leaves on the leaves aim at a third of it. The runs
from top_11_mouths to top_20_columns are the attempts at the top's
global-route overflow, each on the placement of the run that its record
names. Funnels at both channel mouths and a routability aim of 80%
(top_14_target) cleared the channel mouths and gave the least overflow, 5
tracks. The rest stays at the junctions of the memory stacks' pin channels
with the logic beside the stacks, and moves by a few tracks with any change
of placement. branch_11_vias and top_19_vias add the technology LEF's via
resistance to the flow's estimates and extraction, so that the flow's
final setup slack agrees with sign-off's. Their overflow is 13 tracks on 13 edges at the top and none at
the branch, all with free tracks, and detailed routing ends with no
violation.

From top_21_resets on, the reset ports' input delays count from the clocks'
sources, so that the reset bound measures the reset's own delay. WNS of
top_21_resets and top_22_corners is the flat check's setup at the slow
corner with maximum RC, which the flow missed there. From branch_12_corners
and top_22_corners on, the flow's estimates take each corner's RC, and from
top_23_eco on a repair stage on the routed design closes the last paths.
branch_12_corners and top_23_eco are the databases of release 1.0.

From branch_13_gates and top_24_gates on, the coarse clock gates stand
beside each level's ``clk_core`` pin. branch_13_gates and top_24_gates stop
after the clock tree stage, so they have no timing, overflow or utilization.
The runs from branch_14_behind and top_25_behind to branch_17_middle and
top_28_middle build the core clock tree around those gates. top_25_behind,
top_26_parts and top_27_leaves are the three attempts at an idle share of
8.0%, and top_28_middle closes the third.
Their branch runs end global routing without overflow. branch_17_middle and
top_28_middle went to a first clean-checkout run of release 1.1, which
failed the top's sign-off on the clock port's fanout. top_29_fanout to
top_32_routes take the port and the trunks to the sign-off limits,
top_29_fanout and top_31_guard with the branch of branch_17_middle, and
branch_19_routes and top_32_routes are the layouts of release 1.1.

top_33_draws to top_36_funnels are built from global placement to the
global route stage at 4 threads with the branch of branch_19_routes, each
on several seeds of the global placer (s1 to s5, where the flow uses seed
1). Their WNS, TNS and hold come from that stage's estimates on the global
routes, clipped at zero where met, and their overflow is that of the
stage's first global route. top_33_draws repeats the flow of top_32_routes,
whose seed 1 it shares. top_34_straps is the memories' own TopMetal1
straps on seed 1, and r1 to r3 add a TopMetal1 reserve of 0% on seeds 1
to 3. top_35_entry places the top's coarse gates above the lower memory
stack, and top_36_funnels keeps the memories' pin channels free 40 um past
the memories' ends, with seed 1 taken on to the final stage, whose
figures the table gives. All were dropped. top_37_outline is top_32_routes with the top's TopMetal2 supply
straps run out to the outline, which left its placement and routing as they
were. branch_19_routes and top_37_outline are the layouts of release 1.1.1.
top_38_reserve removes the top's TopMetal1 reserve with the wires held to
their tracks, on the placement seeds of top_33_draws. Its seed 1 stopped in
detailed routing with 275 violations, and its figures are those of the
global route stage.

top_39_corners keeps zones free of cells beside both ends of each stack's
inner memory and routes the top's global routes by congestion alone, built from
the floorplan with the branch of branch_19_routes at 4 threads on seeds s1
to s8, with s1 to s5 taken to the final stage. a1 to a5 route by
congestion alone on the placements of top_33_draws, z1 to z4 keep the
corner zones with the routes weighted by slack, and p1 to p3 halve the
top's TopMetal1 supply straps. Rows of the final stage give the flow's
final reports, and those of the global route stage its estimates, as
above. branch_19_routes and top_39_corners s1 are the layouts of release
1.2.

top_40_pairs s1 to s10 stack the covariance memories in the accumulator's
pairs and place the queues' gates after global placement, on the netlist of
release 1.2 and its branch, and n1 and n2 do the same on the netlist of the
memory test. branch_20_memory_test and top_41_memory_test carry the memory
test, the spare cells and the revision ties. The overflow of top_40_pairs
and top_41_memory_test is the end of the global route stage. m1 has the
merged test word expansion, b1 to b4 the test logic held in the outer
memories' pin channels, r1 the separate expansions, and s1 to s5 the test's
clock gate in the tree of the ungated registers on five placement seeds.
Rows marked not kept stopped at the given stage, and their figures were not
kept. branch_20_memory_test and top_41_memory_test s1 are the layouts of
release 1.3.

top_42_memory_clock gives the memories' clock pins and the memory test's
gate parts of their own in the core tree (``runs/top_42_memory_clock.rst``).
a1 to a4 change the top alone on the branch of release 1.3, b1 to d5 both
levels on the branch of each step, and e1 to e5 are the adopted flow on five
placement seeds with the branch of branch_21_memory_clock. The overflow is
the end of the global route stage. The final figures of d2 to d5 were not
kept; the record gives their flat timing. branch_21_memory_clock and
top_42_memory_clock e1 are the layouts of release 1.3.1.

top_43_radio_bist keeps the branch of release 1.3.1 and changes the top
(``runs/top_43_radio_bist.rst``). a1 to a3 put the top's ``clk_radio``
registers together on placement seeds 1 to 3, and m3 is a3 with the eco
stage aiming at 0.10 ns. b1 gives the BIST clock pins a twin of the
memories' tree, c1 times the compares against the BIST clock in the eco
stage, and d1 to d6 add the eco stage's aim of 0.10 ns on seeds 1 to 6.
e7 is seed 7 with the route stage's last violation left to the eco stage,
whose routing cleared it, and f2 is seed 2 with a second repair that was
not kept. The overflow is the end of the global route stage. The flat
timing of each is in the record. top_43_radio_bist e7 and
branch_21_memory_clock are the layouts of release 1.3.2; d1 is the
layout of a release build of commit 73b88eb, which the record gives, and
which drew 2.8% more power at full load than release 1.2.

top_44_repair lays both levels out on the repaired RTL of
rtl_02_reset_and_arm (``runs/top_44_repair.rst``). a is the flow of
release 1.3.2, whose outlines grew with the new netlists, with the top on
draw 7. b holds the outlines of release 1.3, and b1 to b7 are the top on
placement draws 1 to 7. The overflow is the end of the global route
stage. The flat timing and the power of each draw are in the record, and
so is the trial of a tree of smaller cells for the top's ungated
registers, which was not kept. top_44_repair b and b7 are the layouts of
release 1.3.3; the drop column gives their sign-off figures.

top_45_patch builds both levels from the base netlists, those of release
1.3.2, to the eco stage, and carries the repairs of rtl_02_reset_and_arm
into them in a patch stage (``runs/top_45_patch.rst``). Up to the eco
stage the layouts are release 1.3.2's, byte for byte, so the overflow is
that of the base's global route stage. c is the patched branch, d the top
patched from spare cells alone, which missed setup, and e the top whose
arm registers take new logic. top_45_patch c and e are the layouts of
release 1.3.4; the drop column gives their sign-off figures.

3. Records
==========

The runs that decided something have a record each, titled with the run's
name:

* branch_01_pocket: cells under the bin memory and the soft blockage
  that cleared setup.
* branch_03_grid: the TopMetal1 strap pitch set by the static drop.
* top_01_chains: the top's core flops exceed its eight core chains.
* check_01_faults: the layout checks fail on four faulty inputs.
* check_02_gates: clock gate test enables joined to ``scan_en``, and
  the check that fails on a gate left closed.
* top_04_queue: the output path and the west channel's congestion,
  and the channel blockages and output queue region that followed.
* top_05_repair: the spread of placed setup over seeds, and the
  setup repair in the detailed placement stage.
* ci_01_layout: the CI part of the layout, its run time, the early
  sign-off runs and the equivalence of the stitched branch.
* branch_06_route: the routing stages of the branch, its first
  routed run and the port buffers that sign-off's electrical check asked
  for.
* branch_08_hold: the hold margin into the memories at the fast
  corner with minimum RC, and the sign-off run of branch_09_gates.
* top_07_route: the routing stages of the top, the diodes at the
  branches' edges, its global route capacity, its clock trees against the
  branch's views, and the slew, port buffer and GDS faults that sign-off
  found in the first routed top.
* top_08_signoff: the two configuration items of the first whole
  sign-off run of the top, and the run that passes.
* check_03_die: the project's own checks of the routed die (flat
  timing, clock tree across the levels, utilization, gated share, scan
  shift, four-state run, idle power, strict antenna rules) and their faulty
  inputs.
* top_09_slew and top_10_leaves: the clock-path limit in
  the SDCs and the tree's leaf aim.
* top_11_mouths to top_20_columns: the attempts at the top's
  global-route overflow, one record a run, failed ones included.
* branch_11_vias and top_19_vias: the via resistance of the
  technology LEF in the flow.
* top_21_resets: the reset ports' input delays, which the flat check
  found counting clock latency into the reset bound.
* top_22_corners and branch_12_corners: each corner's RC in
  the flow's estimates.
* top_23_eco: the repair stage on the routed design, and the
  databases of release 1.0.
* signoff_01_clean: ``make signoff`` from a clean checkout of commit
  62ac681, with the sign-off figures of both levels, the project's checks of
  the die and the hand-off check that failed in it.
* release_1_0: release 1.0, ``make signoff`` from a clean checkout of
  commit 3d2f07b and ``signoff run --release`` at both levels, with the
  project's checks, their faulty inputs and the hand-off views.
* top_24_gates: the coarse gates beside the clock pin, and the tree
  ahead of them that the tree builder made (with branch_13_gates).
* top_25_behind, top_26_parts and top_27_leaves: the three attempts
  at an idle share of 8.0%, each with its branch run.
* top_28_middle: the parts of the core tree centred on one aim, and
  why the idle share stays above 8.0%.
* top_29_fanout: the first clean-checkout run of release 1.1, which
  failed on the clock port's fanout, and the gates' shared buffer.
* top_30_trunks and top_31_guard: trunk drivers sized up on
  placement estimates, and the slew and overflow that followed.
* top_32_routes: trunk drivers sized again on the global routes, the
  layouts of release 1.1, and the overflow that stays open.
* release_1_1: release 1.1, ``make signoff`` from a clean checkout of
  its commit and ``signoff run --release`` at both levels, against
  release 1.0.
* top_33_draws: the spread of the top's global-route overflow over
  placement seeds on the flow of release 1.1, and the TopMetal1 columns
  over the memories.
* top_34_straps, top_35_entry and top_36_funnels: three changes aimed
  at that overflow, judged over the same seeds and dropped.
* top_38_reserve: the top without a TopMetal1 reserve, which met the
  overflow target and failed detailed routing on TopMetal1.
* check_04_straps: the floorplan check that holds the top's supply
  straps to the outline's edges, and its faulty input.
* top_39_corners: cells held back at the ends of the stacks' inner
  memories and global routes by congestion alone, which met the overflow
  target on eight placement seeds, and the layouts of release 1.2.
* rtl_01_memory_test: the RTL leaves its freeze for the memory test and the
  revision field, and the changes that the first layouts asked for.
* bench_01_memory_test: the testbench's run ``mbist`` and the changes of
  the other runs for the new registers and ID.
* top_40_pairs: the output queue's and the read paths' margin, the
  covariance memories stacked in pairs, and why release 1.3 does not take
  it.
* branch_20_memory_test: the branch with the memory test and spares, and
  the outline under its ceiling.
* top_41_memory_test: the merged test expansions, the test logic in the
  pin channels, the test's clock gate in the ungated tree, and the missed
  overflow and flat setup aims.
* top_42_memory_clock: the memories' clock pins and the memory test's gate
  as early parts of their own at both levels, the steps to the adopted
  flow, and its five placement seeds.
* top_43_radio_bist: the top's radio registers together for the hand-off
  SDC, the BIST clock pins on a twin of the memories' tree, the eco stage's
  compares and aim, the route stage's last violations, and seven placement
  seeds.
* rtl_02_reset_and_arm: the RTL leaves its freeze to repair a radio reset
  at a block's start and an arm that meets a pass-over, with the unit
  bench cases that fail before the repair.
* top_44_repair: both levels on the repaired RTL, the outlines of release
  1.3 held, seven placement draws, their power, and the tree of smaller
  cells that was tried and dropped.
* top_45_patch: both levels built from release 1.3.2's netlists and
  patched with the repairs after routing, the top's patch from spare cells
  that missed setup, and the new logic of the arm registers.
* release_1_3_4: release 1.3.4, the layouts of top_45_patch c and e,
  ``make signoff`` from a clean checkout of its commit and ``signoff run
  --release`` at both levels, against releases 1.2, 1.3.2 and 1.3.3.
* release_1_3_3: release 1.3.3, the layouts of top_44_repair b and b7,
  ``make signoff`` from a clean checkout of its commit and ``signoff run
  --release`` at both levels, against releases 1.2 and 1.3.2.
* release_1_3_2: release 1.3.2, the layouts of top_43_radio_bist e7 and
  branch_21_memory_clock, ``make signoff`` from a clean checkout of its
  commit and ``signoff run --release`` at both levels, against releases
  1.2 and 1.3.1.
* release_1_3_1: release 1.3.1, the layouts of top_42_memory_clock e1 and
  branch_21_memory_clock, ``make signoff`` from a clean checkout of its
  commit and ``signoff run --release`` at both levels, against releases
  1.2 and 1.3.
* release_1_3: release 1.3, the layouts of top_41_memory_test s1 and
  branch_20_memory_test, ``make signoff`` from a clean checkout of its
  commit and ``signoff run --release`` at both levels, against release 1.2.
* release_1_2: release 1.2, the layouts of top_39_corners s1 and
  branch_19_routes, ``make signoff`` from a clean checkout of its commit
  and ``signoff run --release`` at both levels, against release 1.1.1.
* release_1_1_1: release 1.1.1, the top's supply straps at the outline
  (top_37_outline), ``make signoff`` from a clean checkout of its commit
  and ``signoff run --release`` at both levels, against release 1.1.

4. Pictures
===========

The pictures show the layouts of release 1.3.4 as its clean checkout built
them (run release_1_3_4), made by ``make pictures``.
``fde_branch_dpl.png`` shows the placed branch with its memories, Metal5
memory straps and TopMetal1 straps. ``fde_top_dpl.png`` shows the placed top
with the four branch abstracts, the strip memories, the channel pins and the
output queue region at the mouth of the east channel.
``fde_branch_route.png`` shows the routed branch with its signal wires on
Metal2 to Metal5 and without the TopMetal1 straps. ``fde_top_route.png``
shows the routed top with its signal wires on Metal2 to Metal5, without the
TopMetal1 and TopMetal2 straps. ``fde_top_small.png`` is a reduced copy of it
for the README.
