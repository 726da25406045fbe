<!-- ======================================================================= -->
<!-- README.md  FDE equalizer on IHP SG13G2                                  -->
<!-- ======================================================================= -->

# FDE equalizer on IHP SG13G2

The FDE equalizer is the four-antenna frequency-domain interference-rejection
chip equalizer of an HSPA uplink baseband, ported from sky130 to IHP SG13G2 at
138.24 MHz. Each antenna's 128-chip blocks pass through a 256-point
overlap-save FFT, a per-bin correlation with the pilot spectrum and a per-bin
weight. An LDL solver renews the IRC weights W(k) = R(k)^-1 h(k) of 64 bins
in every block, and the four weighted spectra leave summed on the east edge. The
design has two levels: the partition `fde_branch`, hardened once and placed
four times, and the top `fde_top` with the covariance accumulator, smoother,
solver, combiner, queues, register port and six of the 18 SRAMs.

Release 1.3.4 is commit c4ffa1a. It carries the two RTL repairs of release
1.3.3 into the layouts of release 1.3.2, so that both levels keep release
1.3.2's placement, clock trees and power (`runs/top_45_patch.rst`):

- A radio reset at the start of a block no longer clears the early words
  of the block's older half, which only a core reset clears.
- An `ARM` write is tested against the block index after the sequencer's
  action of its cycle, and the sequencer takes no action in the cycle
  after an arm request, so an arm with S = n that meets block n's
  pass-over either arms block n or sets the arm-late flag.
- The layout is built from the base netlists, synthesized from the RTL
  of release 1.3.2, and the flow rebuilds release 1.3.2's layouts byte
  for byte up to its eco stage. A patch stage then carries the repairs
  into the routed databases. In the branch it moves the early words'
  resets by metal alone. In the top it gives the sequencer's arm
  registers the logic that synthesis gives them from this RTL, 193 cells
  placed in the room of fillers with every other cell fixed, and one
  spare multiplexer (specification, section 13.3).
- The power check holds full load to 2% over release 1.2. It fails on
  release 1.3.3's layout and passes on this one.

The ports, the register map, the outlines, the pins and the clock trees
are those of release 1.3.2. One `make signoff` on a fresh clone of commit
c4ffa1a, with an empty build folder, gave SIGNOFF PASS at both levels in
their whole runs and in `signoff run --release`, and every project check
passed (run release_1_3_4, `runs/release_1_3_4.rst`). The top's first
patch, from spare cells alone, missed setup by 2.726 ns and stays in the
tree as `flow/unused/patch_fde_top_spares.tcl`, outside the build and CI;
the flow runs it at commit 1704d9f. Release 1.3.3, commit 443f47f, laid
both levels out anew on the repaired netlists, and its standard cells drew
3.2% over release 1.2 at full load (run release_1_3_3).

Release 1.3.2, commit e462ee9, is the RTL of release 1.3 with the top's
`clk_radio` registers together, the memories' BIST clock pins on a twin of
the memories' clock tree and the eco stage's aim of 0.10 ns
(`runs/top_43_radio_bist.rst`, run release_1_3_2). Release 1.3.1, commit
c370527, gave the memories, the memory test's gate and the BIST clock pins
parts of the core clock tree of their own (`runs/top_42_memory_clock.rst`),
and missed its hand-off SDC of the top (run release_1_3_1). Release 1.3,
commit 1c09588, added a March C- memory self-test of all 18 memories,
started and read through the register port, spare cells in both levels,
and a metal revision in `ID[3:0]` on tie cells that metal alone can change
(specification, sections 12 and 13, `runs/rtl_01_memory_test.rst`). It is
not signed off at the top, where setup missed by 0.244 ns (run
release_1_3). Release 1.2 is commit db3860b, which still rebuilds it (run
release_1_2, `runs/release_1_2.rst`). Release 1.1.1 is commit 502cfd1,
release 1.1 commit 996c8a9 and release 1.0 commit 3d2f07b.

![fde_top after routing](runs/fde_top_small.png)

## Targets and results

The table compares the targets with the measured results of releases 1.2
and 1.3.4. Every figure of release 1.3.4 comes from the run release_1_3_4 at
commit c4ffa1a, with the layouts that its clean checkout built: the whole
sign-off run of each level with `--record`, the project's checks of the
routed die, and the release runs. Every figure of release 1.2 comes from
the run release_1_2 at commit db3860b. Only the output latency comes from
`make unit`. The last column names the check that gave each figure. Release
1.3.3's figures are in `runs/release_1_3_3.rst`, release 1.3.2's in
`runs/release_1_3_2.rst`, release 1.3.1's in `runs/release_1_3_1.rst`,
release 1.3's in `runs/release_1_3.rst` and release 1.0's in
`runs/release_1_0.rst`. CI (`make ci`) passed on a clean clone
of commit c4ffa1a in 18.0 minutes with an empty home folder, and on one of
aa8dc9c, the release record, in 14.6 minutes. Commit bef20f7
changes flow comments alone, and a rebuild with it gave the patch and final
DEFs of both levels byte for byte. The later commits change documents.

| Target | Specification | Release 1.2 (release_1_2) | Release 1.3.4 (release_1_3_4) | Check |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | whole runs: `fde_branch` 29 passed, `fde_top` 30; release runs 30 and 31. DRC and LVS included | whole runs: `fde_branch` 30 passed, `fde_top` 31; release runs 31 and 32, the frozen base layout among them. DRC and LVS included | sign-off, whole and `--release` |
| Core clock, slow corner, maximum RC, 5% OCV | setup slack >= 0 at 7.2338 ns; +0.10 ns flat is the aim of release 1.3 | branch +0.244 ns, top +0.083 ns; flat +0.033 ns | branch +0.290 ns, top +0.164 ns, 0.2 ps under release 1.3.2; flat +0.138 ns, the memory test compares +0.138 ns with their launch moved to the BIST clock pin, and the patched arm registers +0.22 ns at the final stage: the flat aim is met | sign-off; `check-flat-timing` |
| Hold, fast corner, minimum RC | hold slack >= 0 | branch +0.082 ns, top +0.101 ns; flat +0.091 ns | branch +0.112 ns, top +0.132 ns; flat +0.108 ns | sign-off; `check-flat-timing` |
| Scan shift mode, 25 MHz | setup and hold met | top +1.745 ns and +0.101 ns; flat +1.644 ns and +0.098 ns | top +1.583 ns and +0.132 ns; flat +1.575 ns and +0.108 ns | sign-off; `check-flat-timing` |
| Clock-path transition | at most 0.25 ns (specification, section 11.1), with 25 ps of margin as the aim | 0.180 ns worst of 13,184 clock-network pins | 0.236 ns worst of 14,037 clock-network pins, within the limit but **14 ps** from it, as in release 1.3.2, whose clock trees the layout keeps | `check-clock-slew` |
| Core clock tree across the levels | skew 0.6 ns, insertion 5.1 ns; skew aim 0.5 ns with the BIST clock pins counted (release 1.3) | skew 0.507 ns, insertion 3.169 ns | skew 0.469 ns, insertion 2.901 ns, the BIST clock pins counted | `check-clock-tree` |
| Coarse gates | at the root (release 1.1) | beside the `clk_core` pin of each level, within 100 um | the same; the memory test's gate is moved beside the pin in the clock tree stage | floorplan check; specification 11.1 |
| Idle power | standard cells at most 15% of full load; 8.0% is the aim of release 1.1; at most 2% over release 1.2 (release 1.3) | 7.24 mW against 65.80 mW, 11.0% | 8.062 mW against 66.698 mW, 12.1%, within 15% but **11.4% over release 1.2**, 0.004 mW over release 1.3.2's 8.058 mW | `check-idle-power` |
| Full-load power of the standard cells | at most 2% over release 1.2 (release 1.3) | 65.80 mW | 66.70 mW, 1.4% over, within the target of 67.117 mW that the check now holds | `check-idle-power` |
| Core flops behind clock gates | at least 90% | 93.3% of 10,035 | 92.5% of 10,560 | `check-gated-share` |
| Memory test (release 1.3) | all 18 memories pass on RTL, synthesized and routed netlists; every planted fault found | none | run `mbist` passes on the RTL and in gate-level simulation of both netlists at both levels; 22 of 22 planted faults found on their own fail bit; 17,996 core cycles (130.2 us) to done, 18,253 (132.0 us) to zeroing done | sign-off bench and gatesim; unit bench `mbist` |
| Spare cells and revision ties (release 1.3) | every spare and revision tie in the routed layouts | none | branch 448 of 448 cells in 32 clusters, top 1,358 of 1,358 in 97 clusters with the 8 revision ties; the top's patch takes one spare multiplexer, and every other spare is tied and open | `check-spares` |
| Throughput | one block per 4,608 core cycles | 4,608 | 4,608 (`FIGURE block_cycles`) | sign-off bench, run `workload` |
| Product to output port | at most 4 cycles with ready held | unchanged RTL since release 1.0: 3 cycles | unchanged output path: 3 cycles | `make unit`, bench `outq` |
| Bit-exact output | every bin equal to the reference model | all 11 runs pass on RTL and netlists | all 12 runs pass on RTL and netlists; unit runs `branch_radio_start` and `seq` (case arm_meets_pass_over) pass on the RTL | sign-off bench and gatesim; `make unit` |
| sky130 and IHP netlists | cycle-identical output streams | 3,584 transfers identical | 3,584 transfers identical | `check-streams` |
| Mutants | 26 of 30, 14 of 20, in whole runs and with `--release` | top 27/30, 18/20; branch 28/30, 16/20 | top 27/30, 17/20; branch 26/30, 16/20 | sign-off |
| Coverage | 90% lines and branches | top 99.8% and 98.5%, branch 99.5% and 96.6% | top 99.8% and 98.6%, branch 99.6% and 97.1% | sign-off |
| Branch size | 16,000 cells | 15,173 (14,678 logic) at synthesis | 15,941 (15,349 logic) synthesized from this RTL; the layout's base netlist has 15,808 | sign-off `size` |
| Top size | 46,000 cells (specification, section 9) | 46,400 (44,469 logic) | 48,537 (46,650 logic) synthesized from this RTL; the base netlist has 48,609 | sign-off `size` |
| Branch die | at most 1,040,000 um2 (release 1.3) | 1,224.48 x 816.48 um, 52.0% at the start, 53.7% routed | 1,244.64 x 831.60 um (1,035,043 um2), the outline of release 1.3, 1.4967:1, 51.9% at the start, 54.0% routed | sign-off `goals`; `check-utilization` |
| Top die | at most 7,000,000 um2 (release 1.3) | 3,944.64 x 1,685.88 um, 52.0% at the start, 54.7% routed | 4,039.68 x 1,716.12 um (6,932,576 um2), the outline of release 1.3, 52.0% at the start, 53.9% routed | sign-off `goals`; `check-utilization` |
| Channels between branches | at most 40 um | 37.8 um | 37.8 um | floorplan |
| Static IR drop | 1.5% per level | branch 0.04%, top 0.06% | branch 0.03%, top 0.06% | sign-off |
| Power at full load, typical corner | reported | branch 8.30 mW, top 80.26 mW | branch 8.65 mW, top 81.53 mW | sign-off |
| Scan | full scan, every chain shifts | 38 chains, 10,309 flops | 38 chains, 10,842 flops, each on exactly one chain | `check-scan-shift` |
| Four-state start | no unknown control output after reset | none in 19,038 core cycles | none in 19,038 core cycles | `check-four-state` |
| Hand-off SDCs | port slacks within 5 ps of sign-off's, without the sign-off installation | within 3.18 ps | branch within 3.20 ps, top within 1.62 ps | `check-handoff-sdc` |
| DRC, LVS and antennas | clean | clean; strict antenna rules find none | clean at both levels; the strict antenna rules find none on the top's GDS | sign-off; `check-antenna-strict` |
| Global route of the top | at most 9 tracks (release 1.3) | 3 tracks at the first route and at the end of the stage | **30** tracks on 30 gcell edges at the first route and **232** on 231 at the end of the stage, release 1.3.2's, all with free tracks; detailed routing clean after the eco stage, and the patch stage's own route left 1 track on 1 edge | global route of the base layout |
| Layout on five placement seeds (release 1.3) | the flow closes at its final stage on each | closed on four of five (seed 4 missed by 0.194 ns) | the base flow closes on five of seven draws of release 1.3.2's netlist, **four of the first five** (`runs/top_43_radio_bist.rst`) | final stage of top_43_radio_bist d1 to d6 and e7 |
| Supply pins of the top | joined by the chip at the block's edges (integration notes, section 6.1) | TopMetal2 straps from edge to edge of the outline | the same, 46 straps | abstract of `make handoff` |

## State

The RTL of both levels is frozen at commit 5668ee3, which repairs a radio
reset at a block's start and an arm that meets a pass-over
(`runs/rtl_02_reset_and_arm.rst`). Release 1.3 froze it at commit 046a693
for the memory test and the revision field (`runs/rtl_01_memory_test.rst`),
and releases 1.0 to 1.2 were built from the RTL of commit 308eeb2. A later
change needs a reason from a report, a review finding or a failing test,
recorded in `runs/`.

The layouts of release 1.3.4 come from commit c4ffa1a. Both levels are
built from the base netlists of release 1.3.2's RTL, the top on draw 7 of
its placer, and a patch stage carries the repairs into the routed
databases (`runs/top_45_patch.rst`).

These parts are closed:

- the specification, interface and integration notes, and the review table,
  whose findings R1 to R46 are closed but R18, which is open, and R30,
  R37, R39 and R45, which are accepted with their reasons
- the bit-exact reference model, the RTL of both levels with wrappers for
  both kits, the self-checking testbench with its twelve runs and the unit
  benches, with a directed test for every case of the interface where
  requests meet, the arm that meets a pass-over and the radio reset at a
  block's start among them, each seen to fail on the RTL before its repair
- the memory test of all 18 memories, which passes in the testbench on the
  RTL and in gate-level simulation of the synthesized and routed netlists,
  and whose unit bench finds every planted fault; the spare cells and the
  revision ties, which `check-spares` finds in both routed layouts
- synthesis of both levels for IHP and sky130, the comparison of their
  output streams on the routed netlists and the replacement map
- both levels from floorplan to GDS, release 1.3.2's layouts with the
  patch of the repairs, and their whole and release sign-off runs, each
  SIGNOFF PASS with the base layout frozen, from one clean checkout of
  commit c4ffa1a; the project's checks, each passing on that build and
  each seen to fail on its faulty inputs
- the flat setup aim of +0.10 ns, the hand-off SDCs within 5 ps, and the
  full-load power target of release 1.3, which release 1.3.3 missed

These items remain open in release 1.3.4, and are written down where they
stand (integration notes section 11, `runs/top_45_patch.rst`):

- Idle standard-cell power is 8.062 mW, 11.4% over release 1.2 against the
  target of 2%, and 12.1% of full load, against the 8.0% aim of release
  1.1 and within the specification's 15%. It is release 1.3.2's open item:
  release 1.3.2 drew 8.058 mW, and the 103 more cells of the top's patch
  add 0.004 mW. Most of it is the trees of the registers that no gate
  stops, 1.75 mW at the top, and the memory test controllers' registers,
  which the RTL does not gate.
- The clock-path transition is 0.236 ns at its worst, within the limit of
  0.25 ns but 14 ps from it against the aim of 25 ps, as in release 1.3.2,
  at the input of the first tree cell behind the memory test's gate.
- The top's global route leaves 30 tracks over the adjusted capacity at
  its first route and 232 at the end of its stage, against the target of
  9, as in release 1.3.2. The edges lie where the memories' pin channels
  meet the TopMetal1 columns over the inner memories. Every such edge has
  free tracks, and detailed routing ends clean.
- The base flow closes at its final stage on five of seven placement
  draws of release 1.3.2's netlist, and on four of the first five, not on
  each of five (`runs/top_43_radio_bist.rst`).
- Against release 1.3.2, whose figures release 1.3.4 is to hold, three are
  a little worse: the top's sign-off setup is +0.164 ns, 0.2 ps less on
  the same memory test compare path, its hand-off SDCs come within
  1.62 ps against 1.59 ps, and idle power is 0.004 mW higher. Every other
  figure of release 1.3.2 is held.
- `ID` reads `0x0FDE0130` in releases 1.3 to 1.3.4 alike, so software
  cannot tell them apart; the patch left the revision ties as they were.
- Fourteen mutants survive, eight at the branch and six at the top, and the
  branch meets its whole draw's bar with none to spare. None changes what
  the ports show. Each has its reason in `tests/README.rst`, section 5.
- The memory test's compare check proves each memory's fail path, not each
  bit's compare, and the test finds no retention fault, no read fault that
  keeps the read word right and no fault of the bit write mask
  (integration notes, section 9.3).

## Building and testing

The test command is `make ci` (called by `.ci/run`). It runs the model test,
the unit benches and their faulty copies, the memory test's unit bench
among them, the sign-off command's lock, design, bench, coverage and
mutant checks at both levels, synthesis from this RTL and from the base
RTL, the branch through global placement with its floorplan check and that
check's faulty inputs, the equivalence of the placed branch netlist with
the base RTL and of the synthesized branch netlist with this RTL, and the
early sign-off of both levels.

The layout is built from the base netlists, synthesized from the base RTL,
release 1.3.2's: this RTL with `flow/base/rtl.patch` applied to copies of
the two files that it changes. After the eco stage a base stage saves that
layout, a patch stage carries the difference to this RTL into it, and the
final stage saves the result (specification, section 13.3). Sign-off holds
the final layouts to their base layouts and proves their netlists equal to
the netlists synthesized from this RTL.

`make signoff` builds both levels to GDS with their hand-off views, runs the
sign-off command on the branch and then the top, recording their figures in
`runs/signoff.csv`, and then the project's checks (`make own-checks`):
`check-flat-timing`, `check-clock-tree`, `check-clock-slew`,
`check-utilization`, `check-gated-share`, `check-scan-shift`,
`check-four-state`, `check-idle-power`, `check-streams`,
`check-handoff-sdc`, `check-antenna-strict` and `check-spares`. The faulty inputs of these
checks run with `make test-checks-timing`, `test-check-spares`, `test-checks-sim`,
`test-checks-power`, `test-check-streams`, `test-handoff-sdc`,
`test-check-antenna`, `test-floorplan-check` and, on the placed top,
`test-floorplan-check-top`. `make handoff` follows the sign-off runs, whose
extraction of each corner it carries. A release then runs
`signoff run signoff/fde_branch.toml --release` and the same for `fde_top`
on that build, the branch first.

Other targets: `make synth`, `make synth-sky130`, `make unit`,
`make layout-fde_branch`, `make route-fde_branch`, `make route-fde_top`,
`make handoff`, `make macro-map`, `make pictures`. Results go to `build/`.

The project needs the installed `signoff` command (its sign-off), the IHP
SG13G2 and sky130 kits under `$PDK_ROOT`, OpenROAD, KLayout, Verilator and
Python 3. The synthesis, place-and-route, simulation and equivalence tools
and their versions are listed in `tools/README.rst`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, review table, replacement map |
| `rtl/` | RTL of both levels, with the kit wrappers in `rtl/ihp` and `rtl/sky130` |
| `model/` | bit-exact reference model |
| `tests/` | testbench, generated cases, unit benches, gate-level comparison |
| `constraints/` | SDC of both levels in `func` and `shift` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, patch and view scripts; the base RTL's patch in `flow/base`, and a patch script that the build no longer runs in `flow/unused` |
| `checks/` | the project's checks of the routed die |
| `signoff/` | sign-off configurations and the specification's limits |
| `runs/` | run table, run records and layout pictures |
| `tools/` | tool settings, synthesis script and tool versions |
