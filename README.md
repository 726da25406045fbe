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

Release 1.2 is commit db3860b. It is release 1.1.1 with a new layout of the
top: beside both ends of the inner memory of each of the top's memory
stacks a zone is left free of cells, and the top's global routes go by
congestion alone, with the repairs on the global routes mending timing
(`runs/top_39_corners.rst`). The top's global route now leaves 3 tracks over
the adjusted capacity where release 1.1.1 left 22, within the target of 9.
RTL, ports, pins, outlines and the branch are those of release 1.1.1, which
puts the coarse clock gates of both levels at the root of the core clock
tree, beside each level's `clk_core` pin (specification, sections 8 and
11.1). One `make signoff` on a fresh clone of commit db3860b, with an empty
build folder, built both levels to GDS and their hand-off views, gave
SIGNOFF PASS at both levels and passed every check of the project, and
`signoff run --release` then gave SIGNOFF PASS at both levels on the same
build (run release_1_2, `runs/release_1_2.rst`). One aim of release 1.1
stays missed: the idle share of 8.0% (11.0%, after three recorded
attempts). Release 1.1.1 is commit 502cfd1 (run release_1_1_1), release 1.1
is commit 996c8a9 (run release_1_1), and release 1.0 is commit 3d2f07b,
which still rebuilds release 1.0 (run release_1_0, `runs/release_1_0.rst`).

![fde_top after routing](runs/fde_top_small.png)

## Targets and results

The table compares the targets with the measured results of releases 1.0
and 1.2. Every figure of release 1.2 comes from the run release_1_2 at
commit db3860b, with the layouts branch_19_routes and top_39_corners s1,
and every figure of release 1.0 from the run release_1_0 at commit 3d2f07b,
with branch_12_corners and top_23_eco: the whole sign-off run of each level
with `--record`, the project's checks of the routed die, and the release
runs. Only the output latency comes from `make unit`. The last column names
the check that gave each figure. Release 1.1.1's figures are in
`runs/release_1_1_1.rst`. CI (`make ci`) passed on a clean clone of commit
b8ebcac in 11.5 minutes; the later commits change the documents.

| Target | Specification | Release 1.0 (release_1_0) | Release 1.2 (release_1_2) | Check |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | whole runs: `fde_branch` 29 checks passed, `fde_top` 30; release runs 30 and 31 | whole runs: `fde_branch` 29 passed, `fde_top` 30; release runs `fde_branch` 30, `fde_top` 31. DRC and LVS included | sign-off, whole and `--release` |
| Core clock, slow corner, maximum RC, 5% OCV | setup slack >= 0 at 7.2338 ns | branch +0.492 ns, top +0.231 ns; flat +0.143 ns | branch +0.244 ns, top +0.083 ns; flat +0.033 ns | sign-off; `check-flat-timing` |
| Hold, fast corner, minimum RC | hold slack >= 0 | branch +0.077 ns, top +0.136 ns; flat +0.081 ns | branch +0.082 ns, top +0.101 ns; flat +0.091 ns | sign-off; `check-flat-timing` |
| Scan shift mode, 25 MHz | setup and hold met | top +1.293 ns and +0.136 ns; flat +1.272 ns and +0.136 ns | top +1.745 ns and +0.101 ns; flat +1.644 ns and +0.098 ns | `check-flat-timing` |
| Clock-path transition | at most 0.25 ns (specification, section 11.1); 25 ps under it is the aim of release 1.1 | 0.238 ns worst of 13,331 clock-network pins | 0.180 ns worst of 13,184 clock-network pins, 70 ps under the limit | `check-clock-slew` |
| Core clock tree across the levels | skew 0.6 ns, insertion 5.1 ns | skew 0.362 ns, insertion 3.136 ns | skew 0.507 ns, insertion 3.169 ns | `check-clock-tree` |
| Coarse gates | at the root (release 1.1) | 1.45 ns to 2.24 ns down the trunk | beside the `clk_core` pin of each level, within 100 um | floorplan check |
| Idle power | standard cells at most 15% of full load; 8.0% is the aim of release 1.1 | 7.99 mW against 65.87 mW, 12.1% | 7.24 mW against 65.80 mW, 11.0%; aim missed after three attempts, best 10.6% (top_27_leaves) | `check-idle-power` |
| Full-load power of the standard cells | at most 3% over release 1.0 (release 1.1) | 65.87 mW | 65.80 mW, -0.1% | `check-idle-power` |
| Core flops behind clock gates | at least 90% | 93.3% of 10,035 | 93.3% of 10,035 | `check-gated-share` |
| Throughput | one block per 4,608 core cycles | 4,608 | 4,608 (`FIGURE block_cycles`) | sign-off bench, run `workload` |
| Product to output port | at most 4 cycles with ready held | 3 cycles, 33,202 bins | unchanged RTL | `make unit` at commit 3d2f07b, bench `outq` |
| Bit-exact output | every bin equal to the reference model | all 11 runs pass on RTL and netlists | all 11 runs pass on RTL and netlists | sign-off bench and gatesim |
| sky130 and IHP netlists | cycle-identical output streams | 3,584 transfers identical | 3,584 transfers identical | `check-streams` |
| Mutants | 26 of 30, 14 of 20 | top 27/30, 18/20; branch 28/30, 16/20 | top 27/30, 18/20; branch 28/30, 16/20 | sign-off |
| Coverage | 90% lines and branches | top 99.8% and 98.5%, branch 99.5% and 96.6% | top 99.8% and 98.5%, branch 99.5% and 96.6% | sign-off |
| Branch size | 16,000 cells | 15,173 (14,678 logic) at synthesis | 15,173, unchanged | `make synth` |
| Top size | 46,000 cells (specification, section 9) | 46,400 (44,469 logic) | 46,400, unchanged | `make synth`, sign-off `size` |
| Branch die | at most 1,000,000 um2 | 1,224.48 x 816.48 um, 52.0% at the start, 53.9% routed | same outline, 52.0% at the start, 53.7% routed | sign-off `goals`; `check-utilization` |
| Top die | at most 6,651,000 um2 | 3,944.64 x 1,685.88 um, 52.0% at the start, 54.4% routed | same outline, 52.0% at the start, 54.7% routed | sign-off `goals`; `check-utilization` |
| Channels between branches | at most 40 um | 37.8 um | 37.8 um | floorplan |
| Static IR drop | 1.5% per level | branch 0.02%, top 0.06% | branch 0.04%, top 0.06% | sign-off |
| Power at full load, typical corner | reported | branch 8.48 mW, top 80.42 mW, memories included | branch 8.30 mW, top 80.26 mW | sign-off |
| Scan | full scan, every chain shifts | 38 chains, 10,309 flops | 38 chains, 10,309 flops, each on exactly one chain | `check-scan-shift` |
| Four-state start | no unknown control output after reset | none in 19,038 core cycles | none in 19,038 core cycles | `check-four-state` |
| Hand-off SDCs | port slacks within 5 ps of sign-off's, without the sign-off installation | within 3.33 ps | within 3.18 ps | `check-handoff-sdc` |
| DRC, LVS and antennas | clean | clean; strict antenna rules find none | clean; strict antenna rules find none | sign-off; `check-antenna-strict` |
| Global route of the top | no overflow; at most release 1.0's 9 tracks (release 1.1) | 9 tracks on 9 gcell edges; detailed routing clean | 3 tracks on 3 gcell edges at the first route and at the end of the stage; detailed routing clean. The same flow gives 1 to 8 tracks over eight placement seeds (`runs/top_39_corners.rst`) | global route of top_39_corners s1 |
| Supply pins of the top | joined by the chip at the block's edges (integration notes, section 6.1) | TopMetal2 straps end 7.68 um inside the outline | TopMetal2 straps from edge to edge of the outline | abstract of `make handoff` |

## State

The RTL of both levels is frozen at commit 046a693 for release 1.3, which
adds the memory test and the revision field (`runs/rtl_01_memory_test.rst`).
Releases 1.0 to 1.2 were built from the RTL of commit 308eeb2. A later change
needs a reason from a report, a review finding or a failing test, recorded in
`runs/`.

These parts are closed:

- the specification, interface and integration notes, and the review table,
  whose findings R1 to R32 are closed but R18 and the accepted R30
- the bit-exact reference model, the RTL of both levels with wrappers for
  both kits, the self-checking testbench and the unit benches, with a
  directed test for every case of the interface where requests meet
- synthesis of both levels for IHP and sky130, the comparison of their
  output streams on the routed netlists and the replacement map
- both levels from floorplan to GDS, with the coarse clock gates at the
  root of the core tree, the repair on the routed design at each corner's
  own parasitics, and their hand-off views (`make handoff`), whose SDCs
  stand alone
- the whole sign-off runs and the release runs of both levels, each
  SIGNOFF PASS, and the project's checks of the routed die, each seen to
  fail on its faulty inputs, all from one clean checkout of commit db3860b
- the top's supply straps, which reach both edges of the outline
- the top's global-route overflow target of release 1.1, at most 9 tracks:
  3 tracks in release 1.2, and 1 to 8 over eight placement seeds

These items remain open in release 1.2, and are written down where they
stand:

- Idle standard-cell power is 11.0% of full load, against the aim of 8.0%
  of release 1.1 and within the specification's 15%. Three attempts are
  recorded (`runs/top_25_behind.rst` to `runs/top_27_leaves.rst`). The
  best, top_27_leaves at 10.6%, still had the seven gates on the clock
  port, past the port's fanout limit that sign-off found in top_29_fanout,
  and its skew stood 11 ps under the limit. Most of the idle power is the
  tree of the 455 registers and six memories of the top that no gate stops,
  spread over the strip, so the aim needs fewer ungated registers, an RTL
  change, or a fence that gathers them.
- The top's global route still leaves some overflow, 3 tracks on 3 edges,
  each with free tracks; detailed routing ends with no violation. Review
  finding R18 asks for none and stays open.
- Timing closure of the top depends more on the placement draw than in
  release 1.1.1. Of five placement seeds taken to the final stage with the
  release flow, seed 4 missed setup by 0.194 ns in the flow's reports, on
  the outer memories' read paths and the `out_ready` port
  (`runs/top_39_corners.rst`). The release uses seed 1, which sign-off
  passes, but a change that draws the placement anew may need timing work.
- The core clock's skew across the die is 0.507 ns, 93 ps under the limit
  of 0.6 ns, against 0.366 ns in release 1.1.1; its latest pin is the
  clock pin of the south weight memory, at the far end of the tree of the
  ungated registers and memories.
- Eleven mutants survive, six at the branch and five at the top. None
  changes what the ports show, which is all that the bench may observe.
  Each has its reason in `tests/README.rst`, section 5.

## Building and testing

The test command is `make ci` (called by `.ci/run`). It runs the model test,
the unit benches and their faulty copies, the sign-off command's lock,
design, bench, coverage and mutant checks at both levels, synthesis, the
branch through global placement with its floorplan check and that check's
faulty inputs, the equivalence of the placed branch netlist with its RTL,
and the early sign-off of both levels.

`make signoff` builds both levels to GDS with their hand-off views, runs the
sign-off command on the branch and then the top, recording their figures in
`runs/signoff.csv`, and then the project's checks (`make own-checks`):
`check-flat-timing`, `check-clock-tree`, `check-clock-slew`,
`check-utilization`, `check-gated-share`, `check-scan-shift`,
`check-four-state`, `check-idle-power`, `check-streams`,
`check-handoff-sdc` and `check-antenna-strict`. The faulty inputs of these
checks run with `make test-checks-timing`, `test-checks-sim`,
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
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and view scripts |
| `checks/` | the project's checks of the routed die |
| `signoff/` | sign-off configurations and the specification's limits |
| `runs/` | run table, run records and layout pictures |
| `tools/` | tool settings, synthesis script and tool versions |
