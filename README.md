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

Release 1.0 is commit 3d2f07b. One `make signoff` on a fresh clone of it,
with an empty build folder, built both levels to GDS and their hand-off
views, gave SIGNOFF PASS at both levels and passed every check of the
project, and `signoff run --release` then gave SIGNOFF PASS at both levels
on the same build (run release_1_0, `runs/release_1_0.rst`).

![fde_top after routing](runs/fde_top_small.png)

## Targets and results

The table compares the requirements' targets with the measured results of
release 1.0. Every figure comes from the run release_1_0 at commit 3d2f07b:
the layouts branch_12_corners and top_23_eco, the whole sign-off run of
each level with `--record`, the project's checks of the routed die, and the
release runs. Only the output latency comes from `make unit` at the same
commit. The last column names the check that gave each figure. CI
(`make ci`) passed on a clean clone of commit 69b1399 in 12.6 minutes.

| Target | Specification | Measured in release_1_0 | Check |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | whole runs: `fde_branch` 29 checks passed, `fde_top` 30. Release runs: `fde_branch` 30, `fde_top` 31. DRC and LVS included | sign-off, whole and `--release` |
| Core clock, slow corner, maximum RC, 5% OCV | setup slack >= 0 at 7.2338 ns | branch +0.492 ns, top +0.231 ns; flat across the levels +0.143 ns | sign-off; `check-flat-timing` |
| Hold, fast corner, minimum RC | hold slack >= 0 | branch +0.077 ns, top +0.136 ns; flat +0.081 ns | sign-off; `check-flat-timing` |
| Scan shift mode, 25 MHz | setup and hold met | top +1.293 ns and +0.136 ns; flat +1.272 ns and +0.136 ns | sign-off; `check-flat-timing` |
| Clock-path transition | at most 0.25 ns (specification, section 11.1) | 0.238 ns worst of 13,331 clock-network pins of the die, slow corner | `check-clock-slew` |
| Throughput | one block per 4,608 core cycles | 4,608 (`FIGURE block_cycles`) | sign-off bench, run `workload` |
| Product to output port | at most 4 cycles with ready held | 3 cycles, 33,202 bins checked by assertion | `make unit` at commit 3d2f07b, bench `outq` |
| Bit-exact output | every bin equal to the reference model | all 11 runs pass on RTL, and on the synthesized and routed netlists | sign-off bench and gatesim |
| sky130 and IHP netlists | cycle-identical output streams | 3,584 transfers identical on the workload, routed IHP netlists against sky130 synthesis | `check-streams` |
| Mutants | 26 of 30, 14 of 20 | top 27 of 30 and 18 of 20, branch 28 of 30 and 16 of 20 | sign-off |
| Coverage | 90% lines and branches | top 99.8% of lines and 98.5% of branches, branch 99.5% and 96.6%, nothing excluded | sign-off |
| Branch size | 16,000 cells | 15,173 (14,678 logic) at synthesis | `make synth` |
| Top size | 46,000 cells, as corrected in the specification, section 9 | 46,400 (44,469 logic), one solver lane | `make synth`, sign-off `size` |
| Branch die | at most 1,000,000 um2 | 1,224.48 x 816.48 um, 999,763 um2 (1.4997:1), 52.0% at the start, 53.9% routed | sign-off `goals`; `check-utilization` |
| Top die | at most 6,651,000 um2 | 3,944.64 x 1,685.88 um, 6,650,190 um2, 52.0% at the start, 54.4% routed | sign-off `goals`; `check-utilization` |
| Channels between branches | at most 40 um | 37.8 um | floorplan |
| Static IR drop | 1.5% per level | branch 0.02%, top 0.06% | sign-off |
| Power at full load, typical corner | reported | branch 8.48 mW, top 80.42 mW, memories included | sign-off |
| Core flops behind clock gates | at least 90% | 93.3% of the die's 10,035 core flops | `check-gated-share` |
| Core clock tree across the levels | skew 0.6 ns, insertion 5.1 ns | skew 0.362 ns, insertion 3.136 ns over every core flop and memory clock pin | `check-clock-tree` |
| Idle power | standard cells at most 15% of full load | 7.99 mW against 65.87 mW at the typical corner, 12.1% | `check-idle-power` |
| Scan | full scan, every chain shifts | 38 chains, 10,309 flops, each on exactly one chain | `check-scan-shift` |
| Four-state start | no unknown control output after reset | none in 19,038 core cycles through one block | `check-four-state` |
| Hand-off SDCs | read without the sign-off installation, port slacks within 5 ps of sign-off's | read with the installation hidden; every budgeted port of both levels within 3.33 ps at every corner and mode | `check-handoff-sdc` |
| DRC, LVS and antennas | clean | both levels clean at sign-off; the strict antenna rules find no violation in the top's GDS | sign-off; `check-antenna-strict` |
| Global route of the top | no overflow | 9 tracks over the adjusted capacity on 9 gcell edges, all with free tracks; detailed routing clean | global route of top_23_eco |

## State

The RTL of both levels is frozen at commit 308eeb2. A later change needs a
reason from a report, a review finding or a failing test, recorded in
`runs/`.

These parts are closed:

- the specification, interface and integration notes, and the review table,
  whose findings R1 to R25 are closed but R18
- the bit-exact reference model, the RTL of both levels with wrappers for
  both kits, the self-checking testbench and the unit benches, with a
  directed test for every case of the interface where requests meet
- synthesis of both levels for IHP and sky130, the comparison of their
  output streams on the routed netlists and the replacement map
- both levels from floorplan to GDS, with the repair on the routed design
  and their hand-off views (`make handoff`), whose SDCs stand alone
- the whole sign-off runs and the release runs of both levels, each
  SIGNOFF PASS, and the project's checks of the routed die, each seen to
  fail on a faulty input, all from one clean checkout of commit 3d2f07b

These items remain open in release 1.0, and are written down where they
stand:

- Global routing of the top leaves 9 tracks over the adjusted capacity on 9
  gcell edges, at the junctions of the memory stacks' pin channels with the
  logic beside them. Ten attempts are recorded (`runs/top_11_mouths.rst` to
  `runs/top_20_columns.rst`); the least was 5 tracks, and the figure moves
  by a few tracks with any change of placement. Detailed routing ends with
  no violation.
- The top's coarse clock gates sit down the trunk, where the tree builder
  placed them, not at the root (specification, section 11.1). The trunk
  ahead of them draws most of the idle power, which still meets its target.
- Eleven mutants survive, six at the branch and five at the top. None
  changes what the ports show, which is all that the bench may observe;
  each has its reason in `tests/README.rst`, section 5.
- The worst clock-network slew, 0.238 ns, lies 12 ps under the 0.25 ns
  limit, at an input of the top's trunk.
- The faulty input of `check-idle-power` with `scan_en` held high no longer
  reaches a valid window on these netlists (`checks/power/README.rst`).
- The abstract of the top closes TopMetal2 over the whole outline, over the
  7.68 um between the supply straps' ends and the west and east edges
  (integration notes, section 11).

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
`test-checks-power`, `test-check-streams`, `test-handoff-sdc` and
`test-check-antenna`. `make handoff` follows the sign-off runs, whose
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
