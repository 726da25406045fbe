.. ===========================================================================
.. top_42_memory_clock.rst  The memories clocked early, in parts of their own
.. ===========================================================================

===================================================================
Run top_42_memory_clock: the memories clocked early, at both levels
===================================================================

1. Cause
========

Release 1.3 (run release_1_3) missed setup at the top by 0.244 ns in
sign-off and by 0.285 ns in the flat timing, on the read data of ``u_cov3``
into the covariance accumulator, and its core skew of 0.617 ns passed the
limit of 0.6 ns. Its idle power stood 19.2% over release 1.2's.

The clock tree stage's log and the routed clock paths of release 1.3 gave
one cause for all three. The memory test's clock gate stood in the tree of
the ungated registers and memories (``runs/top_41_memory_test.rst``). The
tree builder balanced the gate's subtree, 190 sinks across the strip,
against the registers of that tree. At the top that tree grew from 455 sinks,
202 cells, a depth of 21 and 1.86 ns in release 1.2 to 703 sinks, 404 cells,
a depth of 28 to 38 and 2.71 ns. In the branch the same part reached 1.50 ns.
Every other part was then balanced to that latency. In that tree the
memories' clock pins came last, 3.19 ns to 3.50 ns, against 2.92 ns to
3.18 ns for most registers. The read path of ``u_cov3``
launched at 3.496 ns and its accumulator register captured at 2.781 ns.
The idle-power report put the rise mostly in that tree: the branches'
ungated tree drew 2.12 mW against 1.23 mW in release 1.2.

A memory's read data take 5.5 ns of the 7.23 ns period at the slow corner,
and its address and data inputs have about 5 ns to spare. The registers that
take the read data therefore need the memory's clock early, and the compare
registers need it early against both of the memory's clock pins: the
functional one, from which every timer launches the read, and the BIST one,
from which a test read leaves (review finding R34).

2. Changes
==========

Every step was judged at the final stage and with ``check-flat-timing`` and
``check-clock-tree`` on the routed die, the first steps on placement seed 1
of the top with the branch of release 1.3, the later ones on both levels.
The lead is the memories' aim ahead of the other parts at placement.

* a1. The top's memory clock pins and the memory test's gate form a part of
  their own, with a lead of 0.2 ns. The compare registers get a buffer ahead
  of each leaf. The
  ungated registers' tree fell to 1.72 ns and 507 sinks. Setup closed at
  +0.053 ns, but the one buffer added 0.23 ns, so the compares' latest
  register came at 3.852 ns. The skew was 0.611 ns, and with the BIST clock
  pins 0.32 ns after the functional ones the compares missed by 0.221 ns.
* a2. The BIST clock pins behind a buffer of their own beside the gate. The
  tree builder hung that buffer on a leaf of the compare registers' tree,
  22 levels down, and the balance then raised every part's aim in each
  round, up to 8.2 ns. Stopped in the clock tree stage, as was a3, which
  balanced that buffer in the same rounds as the rest.
* a4. The BIST clock pins are taken off while the compare registers' tree is
  built, and get their own tree from the gate afterwards, balanced once the
  rest is. On seed 1 the memories' clock pins came 0.4 ns later than placed:
  their trunk crosses the lower stack with inverters of size 2, and one edge
  read 0.35 ns after detailed routing, against 0.110 pF. Setup -0.107 ns on
  the compares; seed 2 closed at +0.034 ns with a skew of 0.491 ns.
* b. The memories' and BIST trees take cells of size 8 at least. The
  branch takes the same parts, and the BIST chain leaves the gate's chain
  out. Seeds 1, 2, 3 and 5 closed at the final stage; seed 4 was not run.
  The flat timing found the compares 0.046 ns and 0.029 ns short on seeds 1
  and 2. The
  compare registers came only 0.14 ns after the BIST clock pins, since the
  gate's part ended 0.1 ns under the aim. The branch's ungated tree fell to
  1.25 mW over the four branches, and idle power to 8.131 mW (12.2% of
  66.527 mW) on seed 1.
* c. The BIST clock pins aim the lead ahead of their compare registers as
  those come out. Seed 1 passed every check: +0.028 ns, compares +0.166 ns,
  skew 0.506 ns.
* d. The aim is fixed in the first round and the balance runs up to six
  rounds: the aim had risen 0.1 ns over four rounds, and parts that had met
  an earlier aim ended that much early. Seed 1 passed with +0.043 ns and a
  skew of 0.532 ns, and sign-off's timing group found no failing slack. On
  seed 5 the skew was 0.776 ns: the branch's latest registers came 0.27 ns
  after the top's. The branch's range of 0.39 ns, memories early, centres
  the branch's timing view below its registers, and the top balances the
  branch by that centre. Seeds 2 and 4 missed setup by 0.104 ns and
  0.053 ns in the flat timing, on ``out_ready`` into the output queue.
* e. The branch's lead falls to 0.1 ns. Its read paths hold +0.28 ns at the
  slow corner, and a smaller lead narrows its range. This is the adopted
  flow (commit c370527).

3. Result
=========

The table gives the adopted flow on seeds 1 to 5 of the top's global placer,
with the branch of run e. Setup is at the slow corner and hold at the fast
one, from the final stage, in ns. The flat columns come from
``check-flat-timing``: setup over the die and the memory test compares
with their launch moved to the BIST clock pin. Skew and insertion come from
``check-clock-tree`` with the BIST clock pins counted. Overflow is in tracks
at the end of the global route stage.

==== ======= ======= ======= ======== ======= ========= ======== ==========
Seed Setup   Hold    Flat    Compares Skew    Insertion Overflow Violations
==== ======= ======= ======= ======== ======= ========= ======== ==========
1    +0.008  +0.104  +0.008  +0.136   0.473   3.097     40       0
2    +0.051  +0.139  +0.085  +0.068   0.516   2.904     15       0
3    +0.062  +0.127  +0.062  +0.073   0.488   2.625     82       0
4    not met not met not run not run  not run not run   64       1
5    +0.082  +0.123  +0.082  -0.036   0.445   2.521     110      0
==== ======= ======= ======= ======== ======= ========= ======== ==========

The branch of run e closes at +0.280 ns and +0.113 ns, with 3 tracks of
overflow and no router violation. Seeds 1, 2 and 3 pass every check. Seed 5
closes at the final stage, but its compares of ``u_cov3`` miss by 0.036 ns
once their launch is moved to the BIST clock pin. On seed 4 detailed
routing left one violation, more nets than tracks at 1,678.1 um, 53.7 um,
beside the south edge under ``u_wgt1``, and the stage stopped. Seed 1 is
the layout of release 1.3.1, whose sign-off gives the top +0.015 ns of
setup and +0.103 ns of hold (run release_1_3_1).
The worst paths of every seed are the read data of the memories into their
compare registers and the covariance accumulator.

4. Misses
=========

* The flow closes at its final stage on four of the five seeds, not five:
  seed 4 stops in detailed routing.
* The flat setup aim of +0.10 ns is missed on every seed; seed 1, which the
  release takes, has +0.008 ns.
* The global route leaves 15 to 110 tracks against at most 9. The edges lie
  in the outer memories' pin channels of both stacks, as in
  top_41_memory_test. The clock change did not act on them.
* The skew aim of 0.5 ns holds on seeds 1, 3 and 5, not on seed 2.
