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

![fde_top after detailed placement](runs/fde_top_small.png)

## Targets and results

The table compares the requirements' targets with what has been measured so
far. Bench, mutant and synthesis figures are from commit 05d008b, whose CI
run was reproduced from a clean checkout. Layout and sign-off figures come
from the whole sign-off runs of both levels on the flow of the commit that
adds the routed top, listed by run name in runs/README.rst.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | `fde_branch`: SIGNOFF PASS. `fde_top`: SIGNOFF FAIL on two items (an unread half of `reg_wdata`, and the reset crossing into the branches' reset pins), both in `signoff/pending`; every other check passes, DRC and LVS included | branch_10_repair, top_08_ports |
| Core clock, slow corner with 5% OCV | setup slack >= 0 at 7.2338 ns | branch routed +0.544 ns, top routed +0.289 ns | branch_10_repair, top_08_ports |
| Hold, fast corner | hold slack >= 0 | branch +0.101 ns, top +0.074 ns | branch_10_repair, top_08_ports |
| Throughput | one block per 4,608 core cycles | 4,608 (`FIGURE block_cycles`) | sign-off bench, run `workload` |
| Block schedule | done within 4,480 advance cycles | 4,472 by construction, assertion in every run | all bench runs |
| Bit-exact output | every bin equal to the reference model | all 11 runs pass, and the gate-level runs of the branch from random and all-ones starts | sign-off bench and gatesim |
| Mutants | 26 of 30, 14 of 20 | top 27 of 30 and 18 of 20, branch 27 of 30 and 15 of 20 | CI |
| Coverage | 90% lines and branches | 99.8% lines, 98.5% branches | `signoff --only coverage` |
| sky130 and IHP netlists | cycle-identical output streams | 3,584 transfers identical on the workload | `make gatelevel` (commit ef62ce9) |
| Branch size | 16,000 cells | 15,173 (14,678 logic) at synthesis, 17,636 placed with scan, tree and repair | `make synth`, branch_09_gates |
| Top size | 16,000 cells, corrected to 46,000 | 46,400 (44,469 logic), one solver lane | `make synth` |
| Partition outline | 1.5:1 at 52% | 1,224.48 x 816.48 um, 53.4% routed | branch_09_gates |
| Channels between branches | at most 40 um | 37.8 um | top_06_netlist |
| Static IR drop | 1.5% per level | branch 0.02%, top 0.07% at sign-off | branch_09_gates, top_08_ports |
| Core flops behind clock gates | at least 90% | branch 95.4%, top 91.2% (synthesis) | `make synth` |
| Core clock tree | skew 0.6 ns, insertion 5.1 ns across levels | branch alone skew 0.13 ns, insertion 1.18 ns; top's own registers skew 0.25 ns, insertion 2.70 ns; across levels not measured by an own script yet | branch_09_gates, top_08_ports |
| Idle power | at most 15% of full load | not measured; branch full load 8.30 mW | branch_09_gates |
| DRC and LVS | clean | both levels clean | branch_10_repair, top_08_ports |

## State

These parts are closed:

- the specification, interface and integration notes, and the review table
- the bit-exact reference model
- the full RTL of both levels, with wrappers for both kits
- the self-checking testbench, whose eleven runs cover review findings R1 to
  R9 and R13 to R17
- synthesis of both levels for IHP and sky130
- floorplan, power grid, scan and placement of both levels, with setup met
- the branch from placement to GDS, with its views, and its whole sign-off
  run (SIGNOFF PASS)
- the top from placement to GDS, and its whole sign-off run, which fails
  only the two items in `signoff/pending`
- the comparison of the sky130 and IHP output streams, and the replacement map

These parts are open, and the design is not signed off:

- the two pending sign-off items of the top, and six tracks of global-route
  overflow left at the top
- the project's own sign-off scripts (flat timing, clock skew and insertion
  across the levels, scan shift, idle power) and `make signoff`
- an RTL assertion of the 4-cycle output latency (R3)
- gate-level runs of the routed top from random starts (R4)
- idle power, and clock skew and insertion across the levels

`doc/design_review.rst` gives the state of every review finding.

## Building and testing

The test command is `make ci` (called by `.ci/run`). It runs the model test,
the sign-off command's lock, design, bench and mutant checks at both levels,
synthesis, the branch through global placement with its floorplan check and
that check's faulty inputs, the equivalence of the placed branch netlist
with its RTL, and the early sign-off of both levels.

Other targets: `make synth`, `make synth-sky130`, `make layout-fde_branch`,
`make route-fde_branch`, `make views-fde_branch-routed`, `make layout-fde_top`,
`make gatelevel`, `make macro-map`, `make pictures`. Results go to `build/`.

The project needs the installed `signoff` command (its sign-off), the IHP
SG13G2 and sky130 kits under `$PDK_ROOT`, OpenROAD, Verilator and Python 3.
The synthesis, place-and-route, simulation and equivalence tools and their
versions are listed in `tools/README.rst`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, review table, replacement map |
| `rtl/` | RTL of both levels, with the kit wrappers in `rtl/ihp` and `rtl/sky130` |
| `model/` | bit-exact reference model |
| `tests/` | testbench, generated cases, unit benches, gate-level comparison |
| `constraints/` | SDC of both levels in `func` and `shift` |
| `flow/` | floorplan, power grid, scan and placement scripts |
| `signoff/` | sign-off configurations and the specification's limits |
| `runs/` | run table, run records and layout pictures |
| `tools/` | tool settings, synthesis script and tool versions |
