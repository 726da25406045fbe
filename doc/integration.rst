.. ===========================================================================
.. integration.rst  FDE equalizer integration notes for the chip
.. ===========================================================================

====================================
FDE equalizer: integration notes
====================================

1. Design
=========

The FDE equalizer is handed to the chip as the hardened block ``fde_top``. It
contains four placements of the hardened partition ``fde_branch``, one for
each antenna, around a strip that holds the top's shared logic and six
memories. Both levels use the IHP SG13G2 standard cells and the kit's
``RM_IHPSG13`` SRAM macros. The hand-off of each level holds its GDS, LEF,
Liberty model, netlist and SPEF, and an SDC for each of the modes ``func`` and
``shift``. Section 9 lists these views and the figures measured on the routed
levels. Ports and registers are specified in FDE equalizer: interface.

2. Floorplan
============

``fde_branch`` is hardened once. The top places it four times, two on each
side of a strip that runs down the middle of the die: ``u_branch0``
north-west, ``u_branch1`` south-west, ``u_branch2`` north-east and
``u_branch3`` south-east. The east copies are mirrored about the vertical
axis, so every branch faces the strip with its inner edge. All signal pins of
the branch lie on that edge, with ``clk_core`` at its middle. The two branches
on each side stand 37.8 um apart, within the 40 um channel limit.

A branch is 1.5 times as wide as tall at 52% starting utilization. The strip
width follows from the top's synthesized area at the same utilization. Every
memory keeps the orientation R0 or MX, with a channel of at least 40 um in
front of its pin edge. The strip's six memories stand three above and three
below the accumulator, smoother and solver.

The top's pins are grouped by interface. The samples, ``clk_radio`` and
``rst_radio_n`` enter on the west edge in the channel between the two west
branches, antenna 0 at the north. The pilot and output streams use the east
edge in the channel between the two east branches. The pins in both channels
stand in pairs on Metal3 and Metal5. The south edge of the strip holds
``clk_core`` at its middle, the register port with ``clk_reg`` and
``rst_reg_n`` to the east of it, and ``rst_core_n`` and the scan ports to the
west, all on Metal2.

A branch routes signals on Metal1 to Metal5. The top routes signals on Metal1
to TopMetal1 and keeps TopMetal2 for power.

3. Clocks and resets
====================

The three clocks are asynchronous to each other, and the block generates no
clock of its own. The table gives their ports.

============= ============ ================== ===================================
Port          Frequency    Shift mode         Edge
============= ============ ================== ===================================
``clk_core``  138.24 MHz   25 MHz             south, middle of the strip
``clk_radio`` 30.72 MHz    25 MHz             west, channel between the branches
``clk_reg``   50 MHz       25 MHz             south
============= ============ ================== ===================================

The core clock tree runs up the middle of the strip from the south edge. The
top's tree to each branch's ``clk_core`` pin is balanced against the branch's
own insertion delay. The targets are 0.6 ns of skew across every core register
and memory clock pin of both levels, and at most 5.1 ns of insertion from the
``clk_core`` port.

``rst_core_n``, ``rst_radio_n`` and ``rst_reg_n`` are active low and
asynchronous. The chip may assert and release them at any time, and each
level synchronizes the release itself. Each reset must be held for its minimum
length with its clock running (FDE equalizer: interface, section 7). The
constraints require the assertion of each raw reset to reach every reset
synchronizer, in the top and across the die in the four branches, within one
core period.

4. Port budgets
===============

Each interface's budget applies to every port of it in its own direction. The
table gives the budgets in ``func``.

.. list-table::
   :header-rows: 1
   :widths: 18 36 14 16 16

   * - Interface
     - Ports
     - Clock
     - Input delay
     - Output delay
   * - samples
     - ``smp<a>_valid``, ``smp<a>_data``
     - ``clk_radio``
     - 13 ns
     -
   * - pilot spectrum
     - ``pil_valid``, ``pil_data``, ``pil_ready``
     - ``clk_core``
     - 3.3 ns
     - 3.3 ns
   * - combined spectrum
     - ``out_valid``, ``out_data``, ``out_bin``, ``out_ready``
     - ``clk_core``
     - 3.6 ns
     - 3.6 ns
   * - register port
     - ``reg_*``
     - ``clk_reg``
     - 9 ns
     - 9 ns
   * - scan
     - ``scan_in``, ``scan_out``
     - chain's own
     - 30% of the period
     - 30% of the period

Budgets count from the mean arrival of the interface's clock at the block's
registers, as sign-off does for a block without pads, so the block's clock
insertion does not come out of them. The registers on port paths stay within
300 ps of that mean, or 500 ps where memories share the tree. The minimum
input and output delays are 0 ns. The constraints assume an
``sg13g2_buf_4`` driving every input and 10 fF on every output.

5. Scan
=======

Every flop is a scan flop, and every clock gate opens on ``scan_en``. The
block has 38 chains on ``scan_in[37:0]`` and ``scan_out[37:0]``. Each chain
stays in one clock domain and holds at most 600 flops, so no lockup latch is
needed, and no chain ends on a synchronizer's first stage. Chain c of branch a
is ``scan_in[6a+c]`` to ``scan_out[6a+c]``, where c = 0 to 4 are the branch's
``clk_core`` chains and c = 5 its ``clk_radio`` chain. Chains 24 to 35 are the
top's ``clk_core`` chains, chain 36 its ``clk_radio`` chain and chain 37 its
``clk_reg`` chain.

In ``shift`` the tester sets ``scan_en`` and ``scan_mode`` to 1 and runs all
three clocks at 25 MHz. ``scan_mode`` routes each reset port straight past its
synchronizers, so the tester controls every asynchronous reset. The tester
holds the resets inactive while the chains shift. ``scan_en`` also blocks
every memory access. In ``shift`` every port keeps 12 ns, 30% of the shift
period, outside the block. In ``func`` both ``scan_en`` and ``scan_mode`` are
0.

6. Power
========

The block has one supply pair, VDD and VSS, for its cells and memories. The
memories' ``VDD!`` and ``VDDARRAY!`` pins join VDD and their ``VSS!`` pins join
VSS inside the block. A branch carries Metal1 rails, vertical TopMetal1 straps,
which are its supply pins, and horizontal Metal5 straps over its memories that
cross their vertical Metal4 supply pins. The top repeats the rails and the
TopMetal1 straps in the strip and the channels. Its horizontal TopMetal2
straps cross the branches' TopMetal1 pins and are the top's own supply pins,
to which the chip connects its grid.

The static IR drop limit of 3% per rail is shared between the levels, because
their drops add. A branch may drop 1.5% from its supply pins, and the top
1.5% from its supply pins, the drop to the branches' pins included.

7. Software bring-up
====================

The register port, the registers and their rules are given in FDE equalizer:
interface, sections 4 to 6. After power-on, software starts the equalizer as
follows:

1. Hold the three resets for at least their minimum lengths with the clocks
   running, then release them. The sample streams may run throughout.
2. Wait until STATUS[10] (zeroing done) reads 1.
3. Write CONFIG, DLOAD and PFLOOR where their reset values do not fit.
4. Read BLOCK_COUNT as n and write ARM with S = n + 2, modulo 65,536. Block n
   is the one being captured, so block S completes two to three block periods
   (66.7 µs to 100 µs) after the read, which leaves at least 66 µs for the
   next steps.
5. Set CTRL[0] (enable).
6. Start the pilot source at bin 0 of block S. The source may be set up
   before step 4, but the first word that it offers after the ARM write must
   be bin 0 of block S.
7. Read STATUS. Bit 8 (armed) must be 1 and bit 1 (arm late) 0. After a late
   arm, software clears bit 1 and repeats from step 4.

To stop, software clears CTRL[0]. The running block finishes, and then the
pilot is disarmed and its queue flushed, normally within one block period. The
pilot source keeps sending until then, because the running block still takes
its words. When STATUS[8] reads 0, the pilot source is stopped and set back
for the next start. Words that it sent after the last word of the running
block are discarded. With the enable clear, the clocks and sample streams keep
running and every block is passed over. This is the idle state in which the
idle power target applies. To start again, software repeats steps 3 to 7.

After a radio reset the running block finishes with its pilot words, and
then the pilot is disarmed. If the pilot was armed, STATUS[2] is set at that
moment. Software waits until STATUS[8] reads 0, writes 1 to STATUS[2] to
clear it, sets the pilot source back, and repeats steps 4 to 7. BLOCK_COUNT
restarts at 0 with the radio. An ARM written before the disarm is cancelled.

After a core reset alone, the registers hold their reset values and the pilot
is disarmed. Software waits for STATUS[10] and for at least 12 µs after the
release, by which time BLOCK_COUNT has returned to the radio side's count
(FDE equalizer on IHP SG13G2: specification, section 7.6). It then sets the
pilot source back and repeats steps 3 to 7.

8. What the chip provides
=========================

The block relies on the chip for the items below.

* The three clocks of section 3, asynchronous to each other, with 25 MHz on
  all three in ``shift``.
* The three resets, each held for at least its minimum length.
* Four sample streams on ``clk_radio``, one chip every eight cycles, aligned
  to within three chips (FDE equalizer: interface, section 1).
* A pilot source that follows the valid/ready rule and sends the words of
  block S and of every later block in order, bin 0 first, at an average of at
  least 256 words every 4,608 core cycles. It is set back to bin 0 of the new
  start block whenever the pilot is disarmed (FDE equalizer: interface,
  section 2).
* An output sink that takes bins with ``out_ready``. Short stalls are absorbed
  by the output queue and longer ones hold the schedule. A long stall costs
  whole blocks, which SKIP_COUNT counts (FDE equalizer on IHP SG13G2:
  specification, sections 5.8 and 5.9).
* A four-phase register requester on ``clk_reg`` that drops ``reg_req``
  within two ``clk_reg`` cycles of seeing ``reg_ack`` high (FDE equalizer:
  interface, sections 4 and 7.1).
* A tester that drives ``scan_en``, ``scan_mode`` and the resets as in
  section 5.

9. Hand-off views and measured figures
======================================

``make handoff`` gathers the views of each level in ``build/handoff/<level>/``
with a list of their SHA-256 sums. The table gives the files of each level.

=============================== ===============================================
File                            Content
=============================== ===============================================
``<level>.gds``                 layout with the cells, memories and, at the
                                top, the branch merged in
``<level>.lef``                 abstract, every used layer closed to the
                                chip's wires but for the pins
``<level>_slow.lib``            timing view, 1.08 V and 125 C
``<level>_typ.lib``             timing view, 1.2 V and 25 C
``<level>_fast.lib``            timing view, 1.32 V and -40 C
``<level>.v``                   routed netlist, with filler and tap cells
``<level>.spef``                parasitics extracted from the routes
``constraints/<level>.*.sdc``   SDC of ``func`` and ``shift`` and the crossing
                                file that both read
=============================== ===============================================

Each timing view is written in a session of its own corner, from the SDC
without its driving cells, so that no arc counts a port driver. The views
leave out path exceptions with ``-through`` or ``-to``, which makes them
pessimistic on the crossings that such exceptions relax.

The table gives figures of the routed top, with each branch's routed netlist
and parasitics in place, timed flat at the slow corner in ``func``.

=============================== =============================================
Figure                          Value
=============================== =============================================
die                             3,944.64 um by 1,685.88 um (6.650 mm2)
``clk_core`` insertion          2.28 ns to 2.75 ns at the 10,035 core flops
                                and 22 memory clock pins, 0.47 ns of skew
``clk_radio`` insertion         2.44 ns to 2.70 ns
``clk_reg`` insertion           0.31 ns to 0.32 ns
setup slack, slow corner        +0.271 ns in ``func``, +1.281 ns in ``shift``
hold slack, fast corner         +0.022 ns in ``func``, +0.117 ns in ``shift``
=============================== =============================================

At the typical corner sign-off reads 78.8 mW on the sustained workload,
memories included, with each branch at the 8.3 mW of its own run. Timed flat
over two steady block periods, the standard cells of the whole die draw
64.2 mW at full load and 7.5 mW in the idle state of section 7, which is
11.7%. The README of the repository names the runs behind these figures.

