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

![fde_top after routing](runs/fde_top_small.png)

## Targets and results

The table compares the requirements' targets with the measured results. The
sign-off figures come from the whole sign-off runs of both levels at commit
0c0c108, on the layouts of branch_10_repair and top_08_ports (top_08_signoff). The
die figures come from the project's own checks of the routed die, recorded
in `runs/check_03_die.rst` and run again by make at commit e0dfb7e with the
same figures; the strict antenna check ran at commit 4f7d8f7 on the same
GDS. Both layouts were rebuilt unchanged from the committed scripts, and CI
passed on a clean clone of e0dfb7e in 12 minutes.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | `fde_branch`: SIGNOFF PASS, 28 checks. `fde_top`: SIGNOFF PASS, 30 checks. DRC and LVS included | branch_10_repair, top_08_signoff |
| Core clock, slow corner with 5% OCV | setup slack >= 0 at 7.2338 ns | branch +0.544 ns, top +0.289 ns; flat across the levels +0.271 ns | sign-off; `check-flat-timing` |
| Hold, fast corner | hold slack >= 0 | branch +0.101 ns, top +0.074 ns; flat +0.022 ns | sign-off; `check-flat-timing` |
| Scan shift mode, 25 MHz | setup and hold met | top +0.856 ns and +0.087 ns; flat +1.281 ns and +0.117 ns | sign-off; `check-flat-timing` |
| Throughput | one block per 4,608 core cycles | 4,608 (`FIGURE block_cycles`) | sign-off bench, run `workload` |
| Product to output port | at most 4 cycles with ready held | 3 cycles, 33,202 bins checked by assertion | `make unit`, bench `outq` |
| Bit-exact output | every bin equal to the reference model | all 11 runs pass on RTL, and on the synthesized and routed netlists from random and all-ones starts | sign-off bench and gatesim |
| Mutants | 26 of 30, 14 of 20 | top 27 of 30 and 18 of 20, branch 28 of 30 and 15 of 20 | sign-off |
| Coverage | 90% lines and branches | top 99.8% of lines and 98.5% of branches, branch 99.5% and 96.6%, nothing excluded | sign-off |
| sky130 and IHP netlists | cycle-identical output streams | 3,584 transfers identical on the workload | `make gatelevel` (commit ef62ce9) |
| Branch size | 16,000 cells | 15,173 (14,678 logic) at synthesis, 17,636 placed with scan, tree and repair | `make synth`, branch_09_gates |
| Top size | 16,000 cells, corrected to 46,000 | 46,400 (44,469 logic), one solver lane | `make synth` |
| Partition outline | 1.5:1 at 52% | 1,224.48 x 816.48 um (1.4997:1), 52.0% at the start, 53.4% routed | `check-utilization` |
| Top die | derived in the specification, section 10 | 3,944.64 x 1,685.88 um, 6.650 mm2, 52.0% at the start | `check-utilization` |
| Channels between branches | at most 40 um | 37.8 um | top_06_netlist |
| Static IR drop | 1.5% per level | branch 0.02%, top 0.07% | sign-off |
| Core flops behind clock gates | at least 90% | 93.3% of the die's 10,035 core flops (top 91.2%, branch 95.4%) | `check-gated-share` |
| Core clock tree across the levels | skew 0.6 ns, insertion 5.1 ns | skew 0.470 ns, insertion 2.747 ns over every core flop and memory clock pin | `check-clock-tree` |
| Idle power | standard cells at most 15% of full load | 7.53 mW against 64.14 mW at the typical corner, 11.7% | `check-idle-power` |
| Scan | full scan, every chain shifts | 38 chains, 10,309 flops, each on exactly one chain | `check-scan-shift` |
| Four-state start | no unknown control output after reset | none in 19,038 core cycles through one block | `check-four-state` |
| DRC, LVS and antennas | clean | both levels clean at sign-off; the strict antenna rules find no violation in the top's GDS | sign-off; `check-antenna-strict` |

## State

The RTL of both levels is frozen at commit 308eeb2. A later change needs a
reason from a report, a review finding or a failing test, recorded in
`runs/`.

These parts are closed:

- the specification, interface and integration notes, and the review table,
  whose 17 findings are all closed
- the bit-exact reference model, the RTL of both levels with wrappers for
  both kits, and the self-checking testbench with unit benches
- synthesis of both levels for IHP and sky130, the comparison of their
  output streams and the replacement map
- both levels from floorplan to GDS, with their hand-off views
  (`make handoff`)
- the whole sign-off runs of both levels, each SIGNOFF PASS
- the project's checks of the routed die, run by `make signoff` after the
  sign-off command, each seen to fail on a faulty input

These items remain, and are written down where they stand:

- Global routing of the top leaves 6 tracks of overflow on 6 gcell edges at
  the solver's densest spot; detailed routing ends with no violation
  (`runs/README.rst`).
- The top's coarse clock gates sit 1.16 ns to 1.87 ns down the trunk, where
  the tree builder placed them, not at the root (specification, section
  11.1). The trunk ahead of them draws most of the idle power, which still
  meets its target, and skew across the die is 0.470 ns.
- Seven mutants survive at the branch and five at the top. None changes an
  output that the interface lets a run observe, but one moves the rise of
  STATUS[10] after a core reset by a cycle that the specification leaves
  open (`tests/README.rst`, section 5).
- No SDC limits the slew on clock paths, so no clock slew limit is judged;
  the worst clock pin slew is 0.134 ns at the slow corner.

## Building and testing

The test command is `make ci` (called by `.ci/run`). It runs the model test,
the unit benches and their faulty copy, the sign-off command's lock, design,
bench and mutant checks at both levels, synthesis, the branch through global
placement with its floorplan check and that check's faulty inputs, the
equivalence of the placed branch netlist with its RTL, and the early
sign-off of both levels.

`make signoff` builds both levels to GDS with their hand-off views, runs the
sign-off command on the branch and then the top, and then the project's
checks (`make own-checks`): `check-flat-timing`, `check-clock-tree`,
`check-utilization`, `check-gated-share`, `check-scan-shift`,
`check-four-state`, `check-idle-power` and `check-antenna-strict`. The
faulty inputs of these checks run with `make test-checks-timing`,
`test-checks-sim`, `test-checks-power` and `test-check-antenna`.

Other targets: `make synth`, `make synth-sky130`, `make unit`,
`make layout-fde_branch`, `make route-fde_branch`, `make route-fde_top`,
`make handoff`, `make gatelevel`, `make macro-map`, `make pictures`. Results
go to `build/`.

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
